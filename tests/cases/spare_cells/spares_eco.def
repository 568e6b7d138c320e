VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 112320 ) ;
COMPONENTS 9 ;
    - g_lane\[0\].u_lane.accumulator_i\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 21816 49680 ) N ;
    - tap_fields\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21816 49950 ) FS ;
    - spare_g00_tie TIELOx1_ASAP7_75t_L + FIXED ( 20000 49680 ) N ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 21080 49680 ) N ;
    - spare_g00_nor4_0 NOR4xp75_ASAP7_75t_L + FIXED ( 24320 49680 ) N ;
    - spare_g01_tie TIELOx1_ASAP7_75t_L + FIXED ( 29720 49950 ) FS ;
    - spare_g01_aoi22_0 AOI22x1_ASAP7_75t_L
      + FIXED ( 30800 49950 ) FS ;
    - spare_g01_inv_0 INVx1_ASAP7_75t_L + FIXED ( 31880 49950 ) FS ;
    - FILLER_0_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1620 1080 ) N ;
END COMPONENTS
NETS 6 ;
    - spare_g00_low ( spare_g00_tie L ) ( spare_g00_nor4_0 A ) ( spare_g00_nor4_0 B ) ( spare_g00_nor4_0 C )
      ( spare_g00_nor4_0 D ) + USE SIGNAL ;
    - spare_g01_low ( spare_g01_tie L ) ( spare_g01_aoi22_0 A1 ) ( spare_g01_aoi22_0 A2 ) ( spare_g01_aoi22_0 B1 )
      ( spare_g01_aoi22_0 B2 ) + USE SIGNAL ;
    - accumulator ( g_lane\[0\].u_lane.accumulator_i\[0\]$_DFFE_PP_ QN ) ( spare_g00_nand2_0 A )
      ( spare_g00_nand2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 21900 49815 ) ( 21300 * )
      NEW M1 ( 21300 49815 ) VIA12 ;
    - eco_tap_word_0_g0 ( spare_g00_nand2_0 Y ) ( spare_g01_inv_0 A ) + USE SIGNAL
      + ROUTED M3 ( 21350 49815 ) ( * 50085 )
      NEW M2 ( 21350 50085 ) ( 31950 * ) ;
    - eco_tap_word_0_g1 ( spare_g01_inv_0 Y ) ( tap_fields\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - clk ( g_lane\[0\].u_lane.accumulator_i\[0\]$_DFFE_PP_ CLK ) ( tap_fields\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
