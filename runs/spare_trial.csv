# written by make spare-trial from the changes in tests/spare_trial/
level,change,kind,cell,gates
rse_tile,tap_field_saturation,nand2,NAND2x1_ASAP7_75t_L,1
rse_tile,tap_field_saturation,nand4,NAND4xp75_ASAP7_75t_L,1
rse_tile,tap_field_saturation,nor2,NOR2x1_ASAP7_75t_L,3
rse_tile,tap_field_saturation,nor4,NOR4xp75_ASAP7_75t_L,2
rse_tile,tap_field_saturation,inv,INVx1_ASAP7_75t_L,1
rse_tile,tap_field_saturation,oai21,OAI21x1_ASAP7_75t_L,1
bowhead_rse,status_refused_set,nand2,NAND2x1_ASAP7_75t_L,1
bowhead_rse,status_refused_set,inv,INVx1_ASAP7_75t_L,1
bowhead_rse,status_refused_set,aoi21,AOI21x1_ASAP7_75t_L,1
bowhead_rse,status_refused_set,oai21,OAI21x1_ASAP7_75t_L,1
