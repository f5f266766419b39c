VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msrx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 252000 ) ( 252000 252000 ) ( 252000 126000 ) ( 504000 126000 ) ( 504000 0 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 9000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_port0 msrx_port + FIXED ( 60000 7560 ) N ;
    - u_port1 msrx_port + FIXED ( 181520 7560 ) N ;
    - u_port2 msrx_port + FIXED ( 288440 7560 ) FS ;
    - u_port3 msrx_port + FIXED ( 395360 0 ) N ;
END COMPONENTS
END DESIGN
