# -----------------------------------------------------------------------------
# slvt_share_over.def  Five counted cells, two SLVT, over the cap
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phlox_iq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1296 1080 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 1350 1080 ) N ;
    - u_ready_q SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_select_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_select_1 AO21x1_ASAP7_75t_SL
      + PLACED ( 3780 1080 ) N ;
    - u_compare INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - clkbuf_0_clk BUFx24_ASAP7_75t_L + SOURCE TIMING + PLACED ( 4860 1080 ) N ;
END COMPONENTS
END DESIGN
