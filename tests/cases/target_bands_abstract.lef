# ---------------------------------------------------------------------
# target_bands_abstract.lef
# Top abstract that obstructs all of M7
# ---------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rxcm_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 21.6 BY 10.8 ;
  OBS
    LAYER M7 ;
      RECT 0 0 21.6 10.8 ;
  END
END rxcm_top

END LIBRARY
