# -----------------------------------------------------------------------------
# utilization_sparse.def  Routed row at a quarter utilization
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phlox_iq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2430 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_ready_q DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - u_compare INVx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2430 1080 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2484 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - ready ( u_ready_q QN ) ( u_compare A )
      + ROUTED M2 ( 1800 1215 ) ( 2322 * ) ;
END NETS
END DESIGN
