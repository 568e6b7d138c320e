# A tap word register, which is no spare gate, added to the change's list.
$a\
tap_word[0] 9 SDFHx1_ASAP7_75t_R tap_fields[0]$_DFF_P_ 21.978 49.815 0.00
