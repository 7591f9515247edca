VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER poly
  TYPE MASTERSLICE ;
END poly

LAYER contact
  TYPE CUT ;
  WIDTH 0.15 ;
END contact

LAYER met1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.4 ;
  WIDTH 0.2 ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.00 1.00
  WIDTH 0.00 0.2 0.2
  WIDTH 1.00 0.2 0.4 ;
  DCCURRENTDENSITY AVERAGE 1.5 ; # mA/um
END met1

LAYER via1
  TYPE CUT ;
  WIDTH 0.2 ;
  DCCURRENTDENSITY AVERAGE 0.5 ; # mA per cut
END via1

LAYER met2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.5 ;
  WIDTH 0.4 ;
  DCCURRENTDENSITY AVERAGE 2.5 ;
END met2

LAYER via2
  TYPE CUT ;
  WIDTH 0.4 ;
  DCCURRENTDENSITY AVERAGE 2 ;
END via2

LAYER met3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 3 ;
  WIDTH 2 ;
END met3

VIA via1_1cut DEFAULT
  LAYER met1 ;
    RECT -0.15 -0.1 0.15 0.1 ;
  LAYER via1 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER met2 ;
    RECT -0.2 -0.2 0.2 0.2 ;
END via1_1cut

END LIBRARY
