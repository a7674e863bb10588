# Bad input of flow/check_targets.py: the outline is 20.736 um narrower than the
# specification, fourteen 256x128 SRAMs fill it past the 62% target, and one
# component names a cell of no LEF. The section count names one component more than it lists.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN am_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 190080 146880 ) ;
COMPONENTS 20 ;
    - u_bank0.u_macro fakeram_256x128 + FIXED ( 0 62880 ) N ;
    - u_bank1.u_macro fakeram_256x128 + FIXED ( 17000 62880 ) N ;
    - u_bank2.u_macro fakeram_256x128 + FIXED ( 34000 62880 ) N ;
    - u_bank3.u_macro fakeram_256x128 + FIXED ( 51000 62880 ) N ;
    - u_bank4.u_macro fakeram_256x128 + FIXED ( 68000 62880 ) N ;
    - u_bank5.u_macro fakeram_256x128 + FIXED ( 85000 62880 ) N ;
    - u_bank6.u_macro fakeram_256x128 + FIXED ( 102000 62880 ) N ;
    - u_bank7.u_macro fakeram_256x128 + FIXED ( 119000 62880 ) N ;
    - u_bank8.u_macro fakeram_256x128 + FIXED ( 136000 62880 ) N ;
    - u_bank9.u_macro fakeram_256x128 + FIXED ( 153000 62880 ) N ;
    - u_bank10.u_macro fakeram_256x128 + FIXED ( 0 146880 ) N ;
    - u_bank11.u_macro fakeram_256x128 + FIXED ( 17000 146880 ) N ;
    - u_bank12.u_macro fakeram_256x128 + FIXED ( 34000 146880 ) N ;
    - u_bank13.u_macro fakeram_256x128 + FIXED ( 51000 146880 ) N ;
    - u_file0.u_macro fakeregfile_64x64 + FIXED ( 0 0 ) N ;
    - u_file1.u_macro fakeregfile_64x64 + FIXED ( 9000 0 ) N ;
    - u_file2.u_macro fakeregfile_64x64 + FIXED ( 18000 0 ) N ;
    - u_file3.u_macro fakeregfile_64x64 + FIXED ( 27000 0 ) N ;
    - u_extra unknown_cell + PLACED ( 40000 0 ) N ;
END COMPONENTS
END DESIGN
