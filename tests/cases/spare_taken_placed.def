VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpbk_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5400 ) ;
COMPONENTS 5 ;
    - eco_spare_c00_tielox1_0 TIELOx1_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - eco_spare_c00_nand2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - eco_spare_c00_nand2x1_1 NAND2x1_ASAP7_75t_R + FIXED ( 1944 1080 ) N ;
    - eco_spare_c00_nor2x1_0 NOR2x1_ASAP7_75t_R + FIXED ( 2376 1080 ) N ;
    - u_regs.flag\$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2700 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_regs.flag\$_DFF_P_ CLK ) + USE SIGNAL ;
    - eco_spare_c00_low_0 ( eco_spare_c00_tielox1_0 L ) ( eco_spare_c00_nand2x1_0 B ) ( eco_spare_c00_nand2x1_1 A )
      ( eco_spare_c00_nand2x1_1 B ) ( eco_spare_c00_nor2x1_0 B ) + USE SIGNAL ;
    - eco1_flag ( eco_spare_c00_nand2x1_0 Y ) ( u_regs.flag\$_DFF_P_ D ) + USE SIGNAL ;
    - flag_n ( u_regs.flag\$_DFF_P_ QN ) ( eco_spare_c00_nand2x1_0 A ) ( eco_spare_c00_nor2x1_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
