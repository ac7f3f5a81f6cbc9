# Bad input for the floorplan check. One tag FIFO cell is placed east of its fence.
# It holds only a few cells and no clusters, so utilization fails as well.
# level: lazulite_tte
# expect: fence tag_fifo
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lazulite_tte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 511380 125280 ) ;
ROW ROW_0 asap7sc7p5t 2160 40500 N DO 1774 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 40770 FS DO 1774 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 41040 N DO 1774 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 41310 FS DO 1774 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 41580 N DO 1774 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 41850 FS DO 1774 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 42120 N DO 1774 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 42390 FS DO 1774 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 42660 N DO 1774 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 42930 FS DO 1774 BY 1 STEP 54 0 ;
REGIONS 2 ;
    - result_path ( 21880 2160 ) ( 98010 36450 ) ;
    - tag_fifo ( 2160 37530 ) ( 65826 75240 ) ;
END REGIONS
COMPONENTS 9 ;
    - u_result_queue.u_ram.u_macro fakeram7_128x64 + FIXED ( 2160 2160 ) FN ;
    - u_sample_buffer.g_bank\[0\].u_ram.u_macro fakeram7_64x256 + FIXED ( 2160 76320 ) FN ;
    - u_sample_buffer.g_bank\[1\].u_ram.u_macro fakeram7_64x256 + FIXED ( 64760 76320 ) N ;
    - u_result_path.class_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 30024 10260 ) N + REGION result_path ;
    - u_result_path.class_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 30024 10530 ) FS + REGION result_path ;
    - u_result_path.score_add AO32x1_ASAP7_75t_L + PLACED ( 32022 10260 ) N + REGION result_path ;
    - u_tag_fifo.head_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 10044 50220 ) N + REGION tag_fifo ;
    - u_tag_fifo.head_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 10044 50490 ) FS + REGION tag_fifo ;
    - u_tag_fifo.write_mux AO32x1_ASAP7_75t_L + PLACED ( 70038 50220 ) N + REGION tag_fifo ;
END COMPONENTS
END DESIGN
