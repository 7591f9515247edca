#!/bin/bash
# Writes a 200 um test die in DEF to stdout: two sg13g2_inv_1, a port on
# Metal2, a Metal1 rail and a Metal2 stripe with a DEF via array (DO 1 BY 2),
# and one routed net with the technology LEF's Via1_XX: 3 vias in all.
# Run: tests/flow/gds_check/small_def.sh [good|undefined_via|unlabelled_port|oblong_die]
case=${1:-good}
die_top=200000
via=Via1_XX
port_shape="
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 65000 90000 ) N"
case $case in
    good) ;;
    undefined_via) via=Via1_QQ ;;
    unlabelled_port) port_shape="" ;;
    oblong_die) die_top=180000 ;;
    *) echo "small_def.sh: unknown case $case" >&2; exit 1 ;;
esac
cat <<DEF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 $die_top ) ;
ROW ROW_0 CoreSite 60000 60000 N DO 100 BY 1 STEP 480 0 ;
VIAS 1 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
END VIAS
COMPONENTS 2 ;
    - u1 sg13g2_inv_1 + PLACED ( 60000 60000 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( 70080 60000 ) N ;
END COMPONENTS
PINS 1 ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL$port_shape ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 60000 63780 ) ( 108000 63780 )
      NEW Metal2 4000 + SHAPE STRIPE ( 80000 55000 ) ( 80000 70000 )
      NEW Metal1 0 + SHAPE STRIPE ( 80000 63780 ) via1_2_4000_440_1_10_410_410 DO 1 BY 2 STEP 0 1000 ;
END SPECIALNETS
NETS 1 ;
    - a_in ( PIN a_in ) ( u1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 65000 90000 ) ( * 61000 ) $via
      NEW Metal1 ( 65000 61000 ) ( 60700 * ) ;
END NETS
END DESIGN
DEF
