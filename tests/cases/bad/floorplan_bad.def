VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN plrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2344320 1682100 ) ;

ROW ROW_0 CoreSite 10080 11340 FS DO 4842 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1666980 N DO 4842 BY 1 STEP 480 0 ;

COMPONENTS 10 ;
    - u_equalizer.channel_ram0.sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 10080 1551980 ) N ;
    - u_fft.fft_ram1.sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 626560 1450990 ) FS ;
    - u_fft.fft_ram2.sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1332050 1450990 ) N ;
    - u_equalizer.channel_ram1.sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 10080 643500 ) FS ;
    - u_equalizer.channel_ram2.sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 626560 643500 ) FS ;
    - u_fft.fft_ram0.sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1243040 643500 ) FS ;
    - u_deinterleaver.deinterleave_ram0.sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 452160 ) N ;
    - u_deinterleaver.deinterleave_ram1.sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 814560 452160 ) N ;
    - u_deinterleaver.deinterleave_ram2.sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_viterbi.survivor_ram.sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1549760 11340 ) FS ;
END COMPONENTS

PINS 6 ;
    - afe_clk + NET afe_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 300000 1681740 ) N ;
    - afe_data[0] + NET afe_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1118040 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2343960 735000 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2343960 282240 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2088000 1681740 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1529280 360 ) N ;
END PINS

BLOCKAGES 15 ;
    - PLACEMENT RECT ( 10080 202680 ) ( 794560 242680 ) ;
    - PLACEMENT RECT ( 10080 412160 ) ( 794560 452160 ) ;
    - PLACEMENT RECT ( 10080 762280 ) ( 606560 802280 ) ;
    - PLACEMENT RECT ( 10080 1511980 ) ( 606560 1551980 ) ;
    - PLACEMENT + SOFT RECT ( 606560 643500 ) ( 626560 762280 ) ;
    - PLACEMENT + SOFT RECT ( 606560 1450990 ) ( 626560 1670760 ) ;
    - PLACEMENT RECT ( 626560 762280 ) ( 1223040 802280 ) ;
    - PLACEMENT RECT ( 626560 1410990 ) ( 1312050 1450990 ) ;
    - PLACEMENT + SOFT RECT ( 794560 452160 ) ( 814560 643500 ) ;
    - PLACEMENT RECT ( 814560 412160 ) ( 1599040 452160 ) ;
    - PLACEMENT + SOFT RECT ( 1223040 643500 ) ( 1243040 863270 ) ;
    - PLACEMENT RECT ( 1243040 863270 ) ( 1928530 903270 ) ;
    - PLACEMENT RECT ( 1332050 1410990 ) ( 2017540 1450990 ) ;
    - PLACEMENT + SOFT RECT ( 1312050 1450990 ) ( 1332050 1670760 ) ;
    - PLACEMENT RECT ( 1549760 130120 ) ( 2334240 170120 ) ;
END BLOCKAGES

END DESIGN
