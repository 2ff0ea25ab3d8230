# -----------------------------------------------------------------------------
# die.def  Die outline of the synthetic IR maps
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phlox_iq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 80000 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
