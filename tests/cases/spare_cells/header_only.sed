# The list with its header only and no spare cell.
/^#/!d
