# ==============================================================================
# floorplan_full.def    L at 45.5% utilization for check_floorplan.py
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cal_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 48960 ) ( 41400 48960 ) ( 41400 35360 ) ( 55660 35360 ) ( 55660 0 ) ;
ROW ROW_0 unithd 10120 10880 N DO 77 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 77 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 77 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 77 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10120 21760 N DO 77 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10120 24480 FS DO 46 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 10120 27200 N DO 46 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 10120 29920 FS DO 46 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 10120 32640 N DO 46 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 10120 35360 FS DO 46 BY 1 STEP 460 0 ;
COMPONENTS 23 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 10880 ) N ;
    - load_0 sky130_fd_sc_hd__buf_16 + PLACED ( 10580 10880 ) N ;
    - load_1 sky130_fd_sc_hd__buf_16 + PLACED ( 20700 10880 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 13600 ) FS ;
    - load_2 sky130_fd_sc_hd__buf_16 + PLACED ( 10580 13600 ) FS ;
    - load_3 sky130_fd_sc_hd__buf_16 + PLACED ( 20700 13600 ) FS ;
    - TAP_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 16320 ) N ;
    - load_4 sky130_fd_sc_hd__buf_16 + PLACED ( 10580 16320 ) N ;
    - load_5 sky130_fd_sc_hd__buf_16 + PLACED ( 20700 16320 ) N ;
    - TAP_3 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 19040 ) FS ;
    - load_6 sky130_fd_sc_hd__buf_12 + PLACED ( 10580 19040 ) FS ;
    - load_7 sky130_fd_sc_hd__buf_8 + PLACED ( 17940 19040 ) FS ;
    - TAP_4 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 21760 ) N ;
    - TAP_5 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 24480 ) FS ;
    - load_8 sky130_fd_sc_hd__buf_16 + PLACED ( 10580 24480 ) FS ;
    - TAP_6 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 27200 ) N ;
    - load_9 sky130_fd_sc_hd__buf_16 + PLACED ( 10580 27200 ) N ;
    - TAP_7 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 29920 ) FS ;
    - load_10 sky130_fd_sc_hd__buf_16 + PLACED ( 10580 29920 ) FS ;
    - TAP_8 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 32640 ) N ;
    - load_11 sky130_fd_sc_hd__buf_16 + PLACED ( 10580 32640 ) N ;
    - TAP_9 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 35360 ) FS ;
    - load_12 sky130_fd_sc_hd__buf_16 + PLACED ( 10580 35360 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
