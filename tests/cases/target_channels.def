# ---------------------------------------------------------------------
# target_channels.def
# Top stand-in with a 15 um east channel
# ---------------------------------------------------------------------

# Ingress column, a west channel of 6.48 um, four bank stripes over a
# south channel of 10.8 um, and 15 um between the banks and the east
# edge of the core.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxcm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 79920 59940 ) ;

# The first and last rows set the core, 2.16 to 77.76 by 2.16 to 57.78.
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 2160 57510 FS DO 1400 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
- u_ingress rxcm_ingress + FIXED ( 2160 2160 ) N ;
- u_bank0 rxcm_bank + FIXED ( 15120 46575 ) N ;
- u_bank1 rxcm_bank + FIXED ( 15120 35370 ) N ;
- u_bank2 rxcm_bank + FIXED ( 15120 24165 ) N ;
- u_bank3 rxcm_bank + FIXED ( 15120 12960 ) N ;
END COMPONENTS

END DESIGN
