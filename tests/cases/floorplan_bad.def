VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN halmahera_dmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
COMPONENTS 12 ;
    - slice0.u_write_buffer.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 150000 1500000 ) W ;
    - slice0.u_read_buffer.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 300000 1300000 ) FS ;
    - slice0.u_queue.u_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 300000 1200000 ) N ;
    - slice1.u_write_buffer.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 150000 900000 ) N ;
    - slice1.u_read_buffer.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 150000 741220 ) FS ;
    - slice1.u_queue.u_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 150000 600000 ) N ;
    - slice2.u_write_buffer.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 150000 400000 ) N ;
    - slice2.u_read_buffer.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 150000 200000 ) FS ;
    - slice2.u_queue.u_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 150000 20000 ) N ;
    - slice3.u_write_buffer.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 1100000 400000 ) N ;
    - slice3.u_read_buffer.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 1100000 200000 ) FS ;
    - slice3.u_queue.u_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 1200000 1700000 ) N ;
END COMPONENTS
PINS 7 ;
    - axi0_awvalid + NET axi0_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 2000000 1700000 ) W ;
    - axi1_awvalid + NET axi1_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 0 1800000 ) E ;
    - axi2_awvalid + NET axi2_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1500000 0 ) N ;
    - axi3_awvalid + NET axi3_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 500000 0 ) N ;
    - dfi_cs_n + NET dfi_cs_n + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 2000000 1900000 ) W ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -500 ) ( 820 500 ) + PLACED ( 800000 2000000 ) S ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 900000 2000000 ) S ;
END PINS
NETS 7 ;
    - axi0_awvalid ( PIN axi0_awvalid ) ;
    - axi1_awvalid ( PIN axi1_awvalid ) ;
    - axi2_awvalid ( PIN axi2_awvalid ) ;
    - axi3_awvalid ( PIN axi3_awvalid ) ;
    - dfi_cs_n ( PIN dfi_cs_n ) ;
    - clk ( PIN clk ) ;
    - spare_in ( PIN spare_in ) ;
END NETS
END DESIGN
