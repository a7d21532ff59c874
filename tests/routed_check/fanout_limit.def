VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fanout_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 26 ;
    - source_q SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - fanout_buf BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - fanout_inv INVx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - sink_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - sink_1 SDFHx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - sink_2 SDFHx1_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
    - sink_3 SDFHx1_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
    - sink_4 SDFHx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - sink_5 SDFHx1_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
    - sink_6 SDFHx1_ASAP7_75t_R + PLACED ( 9720 3240 ) N ;
    - sink_7 SDFHx1_ASAP7_75t_R + PLACED ( 14040 3240 ) N ;
    - sink_8 SDFHx1_ASAP7_75t_R + PLACED ( 1080 4320 ) N ;
    - sink_9 SDFHx1_ASAP7_75t_R + PLACED ( 5400 4320 ) N ;
    - sink_10 SDFHx1_ASAP7_75t_R + PLACED ( 9720 4320 ) N ;
    - sink_11 SDFHx1_ASAP7_75t_R + PLACED ( 14040 4320 ) N ;
    - sink_12 SDFHx1_ASAP7_75t_R + PLACED ( 1080 5400 ) N ;
    - sink_13 SDFHx1_ASAP7_75t_R + PLACED ( 5400 5400 ) N ;
    - sink_14 SDFHx1_ASAP7_75t_R + PLACED ( 9720 5400 ) N ;
    - sink_15 SDFHx1_ASAP7_75t_R + PLACED ( 14040 5400 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 6480 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_R + PLACED ( 3240 6480 ) N ;
    - nand_2 NAND2xp5_ASAP7_75t_R + PLACED ( 5400 6480 ) N ;
    - gate ICGx1_ASAP7_75t_R + PLACED ( 7560 6480 ) N ;
    - sink_16 SDFHx1_ASAP7_75t_R + PLACED ( 1080 7560 ) N ;
    - sink_17 SDFHx1_ASAP7_75t_R + PLACED ( 5400 7560 ) N ;
    - memory fakeram7_64x21 + PLACED ( 20000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - flag + NET source_inverted + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 20000 ) E ;
END PINS
NETS 3 ;
    - source_qn ( source_q QN ) ( fanout_buf A )
      ( sink_0 D ) ( sink_1 D ) ( sink_2 D ) ( sink_3 D ) ( sink_4 D ) ( sink_5 D ) ( sink_6 D ) ( sink_7 D ) ( memory clk )
      + USE SIGNAL ;
    - source_buffered ( fanout_buf Y ) ( fanout_inv A )
      ( sink_8 D ) ( sink_9 D ) ( sink_10 D ) ( sink_11 D ) ( sink_12 D ) ( sink_13 D ) ( sink_14 D ) ( sink_15 D )
      ( nand_0 A ) ( nand_0 B ) ( memory ce_in ) ( memory we_in ) ( sink_17 SE )
      + USE SIGNAL ;
    - source_inverted ( PIN flag ) ( fanout_inv Y )
      ( nand_1 A ) ( nand_2 A ) ( gate ENA ) ( sink_16 CLK )
      + USE SIGNAL ;
END NETS
END DESIGN
