VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msrx_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 60 ;
    - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_SL + PLACED ( 9720 1080 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 1080 ) N ;
    - flop_10 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1350 ) N ;
    - flop_11 SDFHx1_ASAP7_75t_SL + PLACED ( 2160 1350 ) N ;
    - flop_12 SDFHx1_ASAP7_75t_SL + PLACED ( 3240 1350 ) N ;
    - flop_13 SDFHx1_ASAP7_75t_SL + PLACED ( 4320 1350 ) N ;
    - flop_14 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 1350 ) N ;
    - flop_15 SDFHx1_ASAP7_75t_SL + PLACED ( 6480 1350 ) N ;
    - flop_16 SDFHx1_ASAP7_75t_SL + PLACED ( 7560 1350 ) N ;
    - flop_17 SDFHx1_ASAP7_75t_SL + PLACED ( 8640 1350 ) N ;
    - flop_18 SDFHx1_ASAP7_75t_SL + PLACED ( 9720 1350 ) N ;
    - flop_19 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 1350 ) N ;
    - flop_20 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1620 ) N ;
    - flop_21 SDFHx1_ASAP7_75t_SL + PLACED ( 2160 1620 ) N ;
    - flop_22 SDFHx1_ASAP7_75t_SL + PLACED ( 3240 1620 ) N ;
    - flop_23 SDFHx1_ASAP7_75t_SL + PLACED ( 4320 1620 ) N ;
    - flop_24 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 1620 ) N ;
    - flop_25 SDFHx1_ASAP7_75t_SL + PLACED ( 6480 1620 ) N ;
    - flop_26 SDFHx1_ASAP7_75t_SL + PLACED ( 7560 1620 ) N ;
    - flop_27 SDFHx1_ASAP7_75t_SL + PLACED ( 8640 1620 ) N ;
    - flop_28 SDFHx1_ASAP7_75t_SL + PLACED ( 9720 1620 ) N ;
    - flop_29 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 1620 ) N ;
    - flop_30 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1890 ) N ;
    - flop_31 SDFHx1_ASAP7_75t_SL + PLACED ( 2160 1890 ) N ;
    - flop_32 SDFHx1_ASAP7_75t_SL + PLACED ( 3240 1890 ) N ;
    - flop_33 SDFHx1_ASAP7_75t_SL + PLACED ( 4320 1890 ) N ;
    - flop_34 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 1890 ) N ;
    - flop_35 SDFHx1_ASAP7_75t_SL + PLACED ( 6480 1890 ) N ;
    - flop_36 SDFHx1_ASAP7_75t_SL + PLACED ( 7560 1890 ) N ;
    - flop_37 SDFHx1_ASAP7_75t_SL + PLACED ( 8640 1890 ) N ;
    - flop_38 SDFHx1_ASAP7_75t_SL + PLACED ( 9720 1890 ) N ;
    - flop_39 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 1890 ) N ;
    - flop_40 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 2160 ) N ;
    - flop_41 SDFHx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - flop_42 SDFHx1_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - flop_43 SDFHx1_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
    - flop_44 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 2160 ) N ;
    - flop_45 SDFHx1_ASAP7_75t_SL + PLACED ( 6480 2160 ) N ;
    - flop_46 SDFHx1_ASAP7_75t_SL + PLACED ( 7560 2160 ) N ;
    - flop_47 SDFHx1_ASAP7_75t_SL + PLACED ( 8640 2160 ) N ;
    - flop_48 SDFHx1_ASAP7_75t_SL + PLACED ( 9720 2160 ) N ;
    - flop_49 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 2160 ) N ;
    - flop_50 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 2430 ) N ;
    - flop_51 SDFHx1_ASAP7_75t_SL + PLACED ( 2160 2430 ) N ;
    - flop_52 SDFHx1_ASAP7_75t_SL + PLACED ( 3240 2430 ) N ;
    - flop_53 SDFHx1_ASAP7_75t_SL + PLACED ( 4320 2430 ) N ;
    - flop_54 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 2430 ) N ;
    - flop_55 SDFHx1_ASAP7_75t_SL + PLACED ( 6480 2430 ) N ;
    - flop_56 SDFHx1_ASAP7_75t_SL + PLACED ( 7560 2430 ) N ;
    - flop_57 SDFHx1_ASAP7_75t_SL + PLACED ( 8640 2430 ) N ;
    - flop_58 SDFHx1_ASAP7_75t_SL + PLACED ( 9720 2430 ) N ;
    - flop_59 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 2430 ) N ;
END COMPONENTS
END DESIGN
