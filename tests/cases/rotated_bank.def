VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 273111 273111 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 FS DO 4982 BY 1 STEP 54 0 ;
ROW ROW_995 asap7sc7p5t 2052 270810 N DO 4982 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - u_bank\[0\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 2052 187008 ) FN ;
    - u_bank\[1\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 38772 187008 ) N ;
    - u_bank\[2\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 55492 187008 ) FN ;
    - u_bank\[3\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 92212 187008 ) N ;
    - u_bank\[4\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 164200 187008 ) FN ;
    - u_bank\[5\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 200920 187008 ) W ;
    - u_bank\[6\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 217640 187008 ) FN ;
    - u_bank\[7\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 254360 187008 ) N ;
    - u_bank\[8\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 2052 2160 ) FN ;
    - u_bank\[9\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 38772 2160 ) N ;
    - u_bank\[10\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 55492 2160 ) FN ;
    - u_bank\[11\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 92212 2160 ) N ;
    - u_bank\[12\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 164200 2160 ) FN ;
    - u_bank\[13\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 200920 2160 ) N ;
    - u_bank\[14\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 217640 2160 ) FN ;
    - u_bank\[15\].bank.u_sram.u_ram fakeram_256x128 + FIXED ( 254360 2160 ) N ;
    - u_flush.u_logq.u_high fakeregfile_64x64 + FIXED ( 119206 18192 ) FN ;
    - u_flush.u_logq.u_low fakeregfile_64x64 + FIXED ( 145566 18192 ) N ;
    - u_events.u_evtq.u_regfile fakeregfile_32x46 + FIXED ( 145566 50160 ) N ;
END COMPONENTS
END DESIGN
