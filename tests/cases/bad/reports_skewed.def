# -----------------------------------------------------------------------------
# reports_skewed.def
# Small layout with a slow lane and a late clock
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN plrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;

COMPONENTS 21 ;
    - rise_data0 sg13g2_dfrbpq_1 + PLACED ( 40000 480000 ) N ;
    - fall_data0 sg13g2_dfrbpq_1 + PLACED ( 60000 480000 ) N ;
    - rise_data1 sg13g2_dfrbpq_1 + PLACED ( 40000 500000 ) N ;
    - fall_data1 sg13g2_dfrbpq_1 + PLACED ( 60000 500000 ) N ;
    - rise_data2 sg13g2_dfrbpq_1 + PLACED ( 40000 520000 ) N ;
    - fall_data2 sg13g2_dfrbpq_1 + PLACED ( 60000 520000 ) N ;
    - rise_frame sg13g2_dfrbpq_1 + PLACED ( 40000 540000 ) N ;
    - fall_frame sg13g2_dfrbpq_1 + PLACED ( 60000 540000 ) N ;
    - afe_clock_inverter sg13g2_inv_1 + PLACED ( 30000 460000 ) N ;
    - lane_delay0 sg13g2_dlygate4sd3_1 + PLACED ( 20000 440000 ) N ;
    - lane_delay1 sg13g2_dlygate4sd3_1 + PLACED ( 28000 440000 ) N ;
    - lane_delay2 sg13g2_dlygate4sd3_1 + PLACED ( 36000 440000 ) N ;
    - core_near sg13g2_dfrbpq_1 + PLACED ( 1900000 500000 ) N ;
    - core_delay0 sg13g2_dlygate4sd3_1 + PLACED ( 1880000 440000 ) N ;
    - core_delay1 sg13g2_dlygate4sd3_1 + PLACED ( 1872000 440000 ) N ;
    - core_delay2 sg13g2_dlygate4sd3_1 + PLACED ( 1864000 440000 ) N ;
    - core_delay3 sg13g2_dlygate4sd3_1 + PLACED ( 1856000 440000 ) N ;
    - core_delay4 sg13g2_dlygate4sd3_1 + PLACED ( 1848000 440000 ) N ;
    - core_far sg13g2_dfrbpq_1 + PLACED ( 1820000 440000 ) N ;
    - bus_flop sg13g2_dfrbpq_1 + PLACED ( 1900000 900000 ) N ;
    - core_delay5 sg13g2_dlygate4sd3_1 + PLACED ( 1840000 440000 ) N ;
END COMPONENTS

PINS 10 ;
    - afe_clk + NET afe_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 500000 ) N ;
    - afe_rst_n + NET afe_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 560000 ) N ;
    - afe_data[0] + NET afe_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 480000 ) N ;
    - afe_data[1] + NET afe_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 490000 ) N ;
    - afe_data[2] + NET afe_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 520000 ) N ;
    - afe_frame + NET afe_frame + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 540000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 2000000 500000 ) N ;
    - dec_ready + NET dec_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 2000000 600000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 1900000 1000000 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 1880000 1000000 ) N ;
END PINS

NETS 20 ;
    - afe_clk ( PIN afe_clk ) ( rise_data0 CLK ) ( rise_data1 CLK ) ( rise_data2 CLK )
      ( rise_frame CLK ) ( afe_clock_inverter A ) + USE SIGNAL ;
    - afe_clk_inverted ( afe_clock_inverter Y ) ( fall_data0 CLK ) ( fall_data1 CLK )
      ( fall_data2 CLK ) ( fall_frame CLK ) + USE SIGNAL ;
    - afe_rst_n ( PIN afe_rst_n ) ( rise_data0 RESET_B ) ( fall_data0 RESET_B )
      ( rise_data1 RESET_B ) ( fall_data1 RESET_B ) ( rise_data2 RESET_B )
      ( fall_data2 RESET_B ) ( rise_frame RESET_B ) ( fall_frame RESET_B )
      ( core_near RESET_B ) ( core_far RESET_B ) ( bus_flop RESET_B ) + USE SIGNAL ;
    - afe_data[0] ( PIN afe_data[0] ) ( rise_data0 D ) ( fall_data0 D ) + USE SIGNAL ;
    - afe_data[1] ( PIN afe_data[1] ) ( lane_delay0 A ) + USE SIGNAL ;
    - lane_delayed0 ( lane_delay0 X ) ( lane_delay1 A ) + USE SIGNAL ;
    - lane_delayed1 ( lane_delay1 X ) ( lane_delay2 A ) + USE SIGNAL ;
    - lane_delayed2 ( lane_delay2 X ) ( rise_data1 D ) ( fall_data1 D ) + USE SIGNAL ;
    - afe_data[2] ( PIN afe_data[2] ) ( rise_data2 D ) ( fall_data2 D ) + USE SIGNAL ;
    - afe_frame ( PIN afe_frame ) ( rise_frame D ) ( fall_frame D ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( core_near CLK ) ( core_delay0 A ) + USE SIGNAL ;
    - core_delayed0 ( core_delay0 X ) ( core_delay1 A ) + USE SIGNAL ;
    - core_delayed1 ( core_delay1 X ) ( core_delay2 A ) + USE SIGNAL ;
    - core_delayed2 ( core_delay2 X ) ( core_delay3 A ) + USE SIGNAL ;
    - core_delayed3 ( core_delay3 X ) ( core_delay4 A ) + USE SIGNAL ;
    - core_delayed4 ( core_delay4 X ) ( core_delay5 A ) + USE SIGNAL ;
    - core_delayed5 ( core_delay5 X ) ( core_far CLK ) + USE SIGNAL ;
    - dec_ready ( PIN dec_ready ) ( core_near D ) ( core_far D ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( bus_flop CLK ) + USE SIGNAL ;
    - hsel ( PIN hsel ) ( bus_flop D ) + USE SIGNAL ;
END NETS

END DESIGN
