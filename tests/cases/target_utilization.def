# ---------------------------------------------------------------------
# target_utilization.def
# Bank stand-in placed at 70% utilization
# ---------------------------------------------------------------------

# Fourteen flops of 0.2916 um2 on four rows of 5.4 um (5.832 um2).

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxcm_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;

COMPONENTS 14 ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
- flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
- flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
- flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
- flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
- flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
- flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
- flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
END COMPONENTS

END DESIGN
