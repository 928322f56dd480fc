# breaks: L area
# A top whose L is 4.8 by 2.6 mm less a notch of 3.1 by 1.6 mm, 7.52 mm2.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 3100000 0 ) ( 3100000 1600000 ) ( 0 1600000 ) ( 0 2600000 ) ( 4800000 2600000 ) ( 4800000 0 ) ;
COMPONENTS 4 ;
    - u_part0 dbf_part + PLACED ( 0 1700000 ) N ;
    - u_part1 dbf_part + PLACED ( 1000000 1700000 ) N ;
    - u_part2 dbf_part + PLACED ( 2000000 1700000 ) N ;
    - u_part3 dbf_part + PLACED ( 3000000 1700000 ) N ;
END COMPONENTS
END DESIGN
