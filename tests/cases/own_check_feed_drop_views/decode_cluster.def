# Cut from the base layout's final DEF: its header and the placement of u_decoder_1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decode_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 434700 ) ( 129060 434700 ) ( 129060 579690 ) ( 516240 579690 ) ( 516240 0 ) ;
COMPONENTS 1 ;
    - u_decoder_1 page_decoder + FIXED ( 329328 400896 ) N + HALO 500 500 500 500 ;
END COMPONENTS
END DESIGN
