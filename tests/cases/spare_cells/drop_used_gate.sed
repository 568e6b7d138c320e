# The change's list without spare_g01_inv_0, which the DEF still connects.
/ spare_g01_inv_0 /d
