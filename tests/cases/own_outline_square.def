# Layout with a square core and the SRAMs turned and out of order on the south edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN own_outline_square ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1830 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98640 FS DO 1830 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_delay_line.g_bank\[1\].u_memory.u_macro fakeregfile_128x64 + FIXED ( 1080 1080 ) S ;
    - u_delay_line.g_bank\[0\].u_memory.u_macro fakeregfile_128x64 + FIXED ( 15000 1080 ) N ;
    - u_delay_line.g_bank\[2\].u_memory.u_macro fakeregfile_128x64 + FIXED ( 30000 1080 ) FN ;
    - u_delay_line.g_bank\[3\].u_memory.u_macro fakeregfile_128x64 + FIXED ( 45000 1080 ) N ;
END COMPONENTS
END DESIGN
