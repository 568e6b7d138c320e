# One spare cell of the list left out, so that the list counts one fewer
# than the DEF.
$d
