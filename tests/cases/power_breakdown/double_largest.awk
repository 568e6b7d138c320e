# Doubles every figure of the cell with the largest total power.
BEGIN { FS = OFS = "\t" }
NR == FNR { if (FNR > 1 && $7 + 0 > largest) { largest = $7 + 0; name = $1 } next }
$1 == name { for (field = 4; field <= 7; field++) $field = 2 * $field }
{ print }
