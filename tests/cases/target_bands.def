# ---------------------------------------------------------------------
# target_bands.def
# Top stand-in with a narrow M7 band that carries wires
# ---------------------------------------------------------------------

# One M7 blockage of 2 um keeps 31 of 337 tracks, and a signal wire and
# a supply strap run inside it.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxcm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;

TRACKS X 16 DO 337 STEP 64 LAYER M7 ;

BLOCKAGES 1 ;
- LAYER M7 RECT ( 2000 0 ) ( 4000 10800 ) ;
END BLOCKAGES

SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 3000 0 ) ( 3000 10800 ) ;
END SPECIALNETS

NETS 1 ;
- chip_route
  + ROUTED M7 ( 2512 1000 ) ( * 9000 ) ;
END NETS

END DESIGN
