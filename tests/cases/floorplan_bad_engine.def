VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN am_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 451008 734400 ) ;
COMPONENTS 3 ;
    - u_tile0 am_tile + FIXED ( 0 17280 ) N ;
    - u_tile1 am_tile + FIXED ( 240192 17280 ) N ;
    - u_fitter_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 220000 360000 ) N ;
END COMPONENTS
PINS 2 ;
    - hit_valid[0] + NET hit_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 100000 734300 ) N ;
    - track_valid + NET track_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 100000 100 ) N ;
END PINS
END DESIGN
