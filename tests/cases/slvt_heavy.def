VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - inverter_1 INVx2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 1000 270 ) FS ;
    - buffer_1 BUFx4_ASAP7_75t_SL + PLACED ( 2000 270 ) FS ;
    - adder_0 FAx1_ASAP7_75t_SL + PLACED ( 3000 270 ) FS ;
    - adder_1 FAx1_ASAP7_75t_SL + PLACED ( 5000 270 ) FS ;
    - gate_0 AO22x1_ASAP7_75t_SL
      + PLACED ( 7000 270 ) FS ;
    - gate_1 OA21x2_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
END COMPONENTS
END DESIGN
