VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_mix_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 21 ;
    - logic_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - logic_1 INVx2_ASAP7_75t_SL + PLACED ( 2430 2160 ) N ;
    - logic_2 AO21x1_ASAP7_75t_SL + PLACED ( 2700 2160 ) N ;
    - logic_3 NAND2xp5_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - logic_4 SDFHx1_ASAP7_75t_L + PLACED ( 3510 2160 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 8640 2430 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 2430 2430 ) FS ;
    - fill_1 FILLER_ASAP7_75t_L + PLACED ( 2538 2430 ) FS ;
    - fill_2 FILLER_ASAP7_75t_L + PLACED ( 2646 2430 ) FS ;
    - fill_3 FILLER_ASAP7_75t_L + PLACED ( 2754 2430 ) FS ;
    - fill_4 FILLER_ASAP7_75t_L + PLACED ( 2862 2430 ) FS ;
    - fill_5 FILLER_ASAP7_75t_L + PLACED ( 2970 2430 ) FS ;
    - fill_6 FILLER_ASAP7_75t_L + PLACED ( 3078 2430 ) FS ;
    - fill_7 FILLER_ASAP7_75t_L + PLACED ( 3186 2430 ) FS ;
    - fill_8 FILLERxp5_ASAP7_75t_L + PLACED ( 3294 2430 ) FS ;
    - fill_9 FILLERxp5_ASAP7_75t_L + PLACED ( 3348 2430 ) FS ;
    - decap_0 DECAPx2_ASAP7_75t_L + PLACED ( 3402 2430 ) FS ;
    - decap_1 DECAPx2_ASAP7_75t_L + PLACED ( 3618 2430 ) FS ;
    - memory fakeregfile_32x46 + FIXED ( 10000 3000 ) N ;
END COMPONENTS
END DESIGN
