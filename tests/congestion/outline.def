VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN izumo_mdet_compact ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110592 138240 ) ;
END DESIGN
