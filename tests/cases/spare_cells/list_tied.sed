# A gate that the change left free (inputs on spare_g00_low, output open)
# added to the change's list, at its centre in the tile.
$a\
tap_word[0] 8 NAND2x1_ASAP7_75t_L spare_g00_nand2_0 17.766 43.875 0.00
