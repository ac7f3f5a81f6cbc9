# Bad input for the floorplan check at the tighter lane-to-bank bound of the 1 GHz grade.
# The request registers of lane 0 sit 105 um from the pins of bank 4, between the bounds of the two grades.
# It holds only a few cells and rows, so utilization fails as well.
# expect: lane to bank
# bound-level: tte_cluster_1g
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tte_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86130 103680 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 1515 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - gen_bank\[0\].u_bank.u_ram fakeram7_128x64 + FIXED ( 2160 79919 ) FN ;
    - gen_bank\[1\].u_bank.u_ram fakeram7_128x64 + FIXED ( 2160 58319 ) FN ;
    - gen_bank\[2\].u_bank.u_ram fakeram7_128x64 + FIXED ( 2160 36719 ) FN ;
    - gen_bank\[3\].u_bank.u_ram fakeram7_128x64 + FIXED ( 2160 15119 ) FN ;
    - gen_bank\[4\].u_bank.u_ram fakeram7_128x64 + FIXED ( 67250 79919 ) N ;
    - gen_bank\[5\].u_bank.u_ram fakeram7_128x64 + FIXED ( 67250 58319 ) N ;
    - gen_bank\[6\].u_bank.u_ram fakeram7_128x64 + FIXED ( 67250 36719 ) N ;
    - gen_bank\[7\].u_bank.u_ram fakeram7_128x64 + FIXED ( 67250 15119 ) N ;
    - gen_lane\[0\].u_lane.request_word\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 30000 31600 ) N ;
    - gen_lane\[0\].u_lane.request_word\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 32000 31600 ) N ;
    - gen_lane\[0\].u_lane.request_word\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 34000 31600 ) N ;
    - gen_lane\[0\].u_lane.request_word\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 36000 31600 ) N ;
    - scan_en_buf BUFx2_ASAP7_75t_L + PLACED ( 40000 3000 ) N ;
END COMPONENTS
PINS 7 ;
    - ck_core + NET ck_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 43000 35 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 44000 35 ) N ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 45000 35 ) N ;
    - scan_in\[1\] + NET scan_in\[1\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 46000 35 ) N ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 47000 35 ) N ;
    - scan_out\[1\] + NET scan_out\[1\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 48000 35 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -1000 -144 ) ( 1000 144 )
        + FIXED ( 43000 50000 ) N ;
END PINS
NETS 9 ;
    - ck_core ( PIN ck_core ) ( gen_lane\[0\].u_lane.request_word\[0\] CLK ) ( gen_lane\[0\].u_lane.request_word\[1\] CLK ) ( gen_lane\[0\].u_lane.request_word\[2\] CLK ) ( gen_lane\[0\].u_lane.request_word\[3\] CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buf A ) + USE SIGNAL ;
    - scan_en_tree ( scan_en_buf Y ) ( gen_lane\[0\].u_lane.request_word\[0\] SE ) ( gen_lane\[0\].u_lane.request_word\[1\] SE ) ( gen_lane\[0\].u_lane.request_word\[2\] SE ) ( gen_lane\[0\].u_lane.request_word\[3\] SE ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in\[0\] ) ( gen_lane\[0\].u_lane.request_word\[0\] SI ) + USE SIGNAL ;
    - chain0_a ( gen_lane\[0\].u_lane.request_word\[0\] QN ) ( gen_lane\[0\].u_lane.request_word\[1\] SI ) + USE SIGNAL ;
    - scan_out\[0\] ( gen_lane\[0\].u_lane.request_word\[1\] QN ) ( PIN scan_out\[0\] ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in\[1\] ) ( gen_lane\[0\].u_lane.request_word\[2\] SI ) + USE SIGNAL ;
    - chain1_a ( gen_lane\[0\].u_lane.request_word\[2\] QN ) ( gen_lane\[0\].u_lane.request_word\[3\] SI ) + USE SIGNAL ;
    - scan_out\[1\] ( gen_lane\[0\].u_lane.request_word\[3\] QN ) ( PIN scan_out\[1\] ) + USE SIGNAL ;
END NETS
END DESIGN
