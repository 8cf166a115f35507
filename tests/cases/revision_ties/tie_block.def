VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN isabela_dsr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 22680 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 30 ;
    - u_register_file.u_revision_code.u_kit0_high sg13g2_tiehi + PLACED ( 0 0 ) N ;
    - u_register_file.u_revision_code.u_kit0_low sg13g2_tielo + PLACED ( 2880 0 ) N ;
    - u_register_file.u_revision_code.u_kit1_high sg13g2_tiehi + PLACED ( 5760 0 ) N ;
    - u_register_file.u_revision_code.u_kit1_low sg13g2_tielo + PLACED ( 8640 0 ) N ;
    - u_register_file.u_revision_code.u_kit2_high sg13g2_tiehi + PLACED ( 11520 0 ) N ;
    - u_register_file.u_revision_code.u_kit2_low sg13g2_tielo + PLACED ( 14400 0 ) N ;
    - u_register_file.u_revision_code.u_kit3_high sg13g2_tiehi + PLACED ( 17280 0 ) N ;
    - u_register_file.u_revision_code.u_kit3_low sg13g2_tielo + PLACED ( 20160 0 ) N ;
    - u_register_file.u_revision_code.u_metal0_high sg13g2_tiehi + PLACED ( 0 3780 ) FS ;
    - u_register_file.u_revision_code.u_metal0_low sg13g2_tielo + PLACED ( 2880 3780 ) FS ;
    - u_register_file.u_revision_code.u_metal1_high sg13g2_tiehi + PLACED ( 5760 3780 ) FS ;
    - u_register_file.u_revision_code.u_metal1_low sg13g2_tielo + PLACED ( 8640 3780 ) FS ;
    - u_register_file.u_revision_code.u_metal2_high sg13g2_tiehi + PLACED ( 11520 3780 ) FS ;
    - u_register_file.u_revision_code.u_metal2_low sg13g2_tielo + PLACED ( 14400 3780 ) FS ;
    - u_register_file.u_revision_code.u_metal3_high sg13g2_tiehi + PLACED ( 17280 3780 ) FS ;
    - u_register_file.u_revision_code.u_metal3_low sg13g2_tielo + PLACED ( 20160 3780 ) FS ;
    - u_register_file.revision_read_0 sg13g2_a21o_1 + PLACED ( 0 7560 ) N ;
    - u_register_file.revision_read_1 sg13g2_a21o_1 + PLACED ( 3360 7560 ) N ;
    - u_register_file.revision_read_2 sg13g2_a21o_1 + PLACED ( 6720 7560 ) N ;
    - u_register_file.revision_read_3 sg13g2_a21o_1 + PLACED ( 10080 7560 ) N ;
    - u_register_file.revision_read_8 sg13g2_a21o_1 + PLACED ( 0 11340 ) FS ;
    - u_register_file.revision_read_9 sg13g2_a21o_1 + PLACED ( 3360 11340 ) FS ;
    - u_register_file.revision_read_10 sg13g2_a21o_1 + PLACED ( 6720 11340 ) FS ;
    - u_register_file.revision_read_11 sg13g2_a21o_1 + PLACED ( 10080 11340 ) FS ;
    - u_register_port.read_data\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 24000 7560 ) N ;
    - u_register_port.read_data\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 24000 11340 ) FS ;
    - u_register_port.read_data\[8\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 24000 15120 ) N ;
    - u_register_file.read_revision_select sg13g2_and2_1 + PLACED ( 14400 15120 ) N ;
    - u_core_reset_sync.meta$_DFF_PN0__467 sg13g2_tiehi + SOURCE TIMING + PLACED ( 20160 15120 ) N ;
    - spare_tiehi_0 sg13g2_tiehi + PLACED ( 40000 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 18 ;
    - u_register_file.revision_kit\[0\] ( u_register_file.u_revision_code.u_kit0_high L_HI ) ( u_register_file.revision_read_0 A2 ) + USE SIGNAL
      + ROUTED Metal1 ( 300 1900 ) ( * 9400 ) ;
    - u_register_file.revision_kit\[1\] ( u_register_file.u_revision_code.u_kit1_low L_LO ) ( u_register_file.revision_read_1 A2 ) + USE SIGNAL ;
    - u_register_file.revision_kit\[2\] ( u_register_file.u_revision_code.u_kit2_low L_LO ) ( u_register_file.revision_read_2 A2 ) + USE SIGNAL ;
    - u_register_file.revision_kit\[3\] ( u_register_file.u_revision_code.u_kit3_low L_LO ) ( u_register_file.revision_read_3 A2 ) + USE SIGNAL ;
    - u_register_file.revision_metal\[0\] ( u_register_file.u_revision_code.u_metal0_low L_LO ) ( u_register_file.revision_read_8 A2 ) + USE SIGNAL ;
    - u_register_file.revision_metal\[1\] ( u_register_file.u_revision_code.u_metal1_low L_LO )
      ( u_register_file.revision_read_9 A2 ) + USE SIGNAL ;
    - u_register_file.revision_metal\[2\] ( u_register_file.u_revision_code.u_metal2_low L_LO ) ( u_register_file.revision_read_10 A2 ) + USE SIGNAL ;
    - u_register_file.revision_metal\[3\] ( u_register_file.u_revision_code.u_metal3_low L_LO ) ( u_register_file.revision_read_11 A2 ) + USE SIGNAL ;
    - u_register_file.u_revision_code.kit_low\[0\] ( u_register_file.u_revision_code.u_kit0_low L_LO ) + USE SIGNAL ;
    - u_register_file.u_revision_code.kit_high\[1\] ( u_register_file.u_revision_code.u_kit1_high L_HI ) + USE SIGNAL ;
    - u_register_file.revision_select ( u_register_file.read_revision_select X ) ( u_register_file.revision_read_0 A1 )
      ( u_register_file.revision_read_1 A1 ) ( u_register_file.revision_read_2 A1 ) ( u_register_file.revision_read_3 A1 )
      ( u_register_file.revision_read_8 A1 ) ( u_register_file.revision_read_9 A1 ) ( u_register_file.revision_read_10 A1 )
      ( u_register_file.revision_read_11 A1 ) + USE SIGNAL ;
    - _0100_ ( u_register_file.revision_read_0 X ) ( u_register_port.read_data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _0101_ ( u_register_file.revision_read_1 X ) ( u_register_port.read_data\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _0108_ ( u_register_file.revision_read_8 X ) ( u_register_port.read_data\[8\]$_DFF_P_ D ) + USE SIGNAL ;
    - net467 ( u_core_reset_sync.meta$_DFF_PN0__467 L_HI ) ( u_register_port.read_data\[0\]$_DFF_P_ RESET_B )
      ( u_register_port.read_data\[1\]$_DFF_P_ RESET_B ) ( u_register_port.read_data\[8\]$_DFF_P_ RESET_B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_register_port.read_data\[0\]$_DFF_P_ CLK ) ( u_register_port.read_data\[1\]$_DFF_P_ CLK )
      ( u_register_port.read_data\[8\]$_DFF_P_ CLK ) + USE CLOCK ;
    - u_register_file.read_other ( u_register_file.revision_read_0 B1 ) ( u_register_file.revision_read_1 B1 )
      ( u_register_file.revision_read_2 B1 ) ( u_register_file.revision_read_3 B1 ) ( u_register_file.revision_read_8 B1 )
      ( u_register_file.revision_read_9 B1 ) ( u_register_file.revision_read_10 B1 ) ( u_register_file.revision_read_11 B1 ) + USE SIGNAL ;
    - _0200_ ( u_register_file.read_revision_select A ) ( u_register_file.read_revision_select B ) + USE SIGNAL ;
END NETS
END DESIGN
