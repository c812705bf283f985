# ---------------------------------------------------------------------
# target_partitions.lef
# Outline stand-ins of the partitions for the top's cases
# ---------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rxcm_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 47.64 BY 11.205 ;
END rxcm_bank

MACRO rxcm_ingress
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6.48 BY 55.62 ;
END rxcm_ingress

END LIBRARY
