# Floorplan check case: a miniature of the slice with one fault for each
# failing check in expected_failures.txt. The second bank of lane 1 is R180,
# the staging memory sits at the south edge, a row runs through the bank
# halos, exp_valid is on the west edge, a wire uses M8 and a flop has no scan.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shader_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209250 140940 ) ;
ROW ROW_1 asap7sc7p5t 2160 36720 N DO 3795 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 60000 N DO 3795 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
    - g_lane\[0\].u_lane.g_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 36640 2160 ) FN ;
    - g_lane\[0\].u_lane.g_bank\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 62280 2160 ) N ;
    - g_lane\[1\].u_lane.g_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 70640 2160 ) S ;
    - g_lane\[1\].u_lane.g_bank\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 96280 2160 ) N ;
    - g_lane\[2\].u_lane.g_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 104640 2160 ) FN ;
    - g_lane\[2\].u_lane.g_bank\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 130280 2160 ) N ;
    - g_lane\[3\].u_lane.g_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 138640 2160 ) FN ;
    - g_lane\[3\].u_lane.g_bank\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 164280 2160 ) N ;
    - u_texture.u_staging.u_macro fakeregfile_64x64 + FIXED ( 190000 2160 ) N ;
    - u_scheduler.u_program.u_macro fakeram7_128x64 + FIXED ( 124608 117168 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 60000 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 206982 60000 ) FN ;
    - u_loader.buffer_a INVx1_ASAP7_75t_R + PLACED ( 10000 60000 ) N ;
    - u_loader.buffer_b NAND2x1_ASAP7_75t_L + PLACED ( 11000 60000 ) N ;
    - u_lane.fast_a INVx1_ASAP7_75t_SL + PLACED ( 12000 60000 ) N ;
    - u_lane.fast_b INVx1_ASAP7_75t_SL + PLACED ( 13000 60000 ) N ;
    - u_lane.fast_c BUFx2_ASAP7_75t_SL + PLACED ( 14000 60000 ) N ;
    - u_lane.fast_d BUFx2_ASAP7_75t_SL + PLACED ( 15000 60000 ) N ;
    - u_lane.fast_e BUFx2_ASAP7_75t_SL + PLACED ( 16000 60000 ) N ;
    - u_lane.fast_f BUFx2_ASAP7_75t_SL + PLACED ( 17000 60000 ) N ;
    - u_loader.port_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 60000 ) N ;
    - u_loader.port_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22000 60000 ) N ;
    - u_scheduler.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 24000 60000 ) N ;
    - u_core_reset.first_stage$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 26000 60000 ) N ;
    - u_scalar.result\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 28000 60000 ) N ;
    - u_texture.tag\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 60000 ) N ;
    - u_exporter.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 32000 60000 ) N ;
    - u_exporter.tag\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 34000 60000 ) N ;
    - u_ring_node.in_hop\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 36000 60000 ) N ;
    - u_exporter.count\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 38000 60000 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -68319 ) ( 800 68319 )
        + FIXED ( 200560 70470 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104628 140898 ) N ;
    - tex_req_valid + NET tex_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5028 140898 ) N ;
    - attr_valid + NET attr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6204 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 80004 ) N ;
    - exp_valid + NET exp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 100020 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100020 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 101028 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 102036 42 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_loader.port_data\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M5 ( 104628 140898 ) ( * 60000 )
      NEW M2 ( 20000 60000 ) ( 104628 * ) ;
    - exp_valid ( PIN exp_valid ) ( u_exporter.valid$_DFF_P_ QN ) + USE SIGNAL
      + ROUTED M7 ( 42 100020 ) ( 32000 * )
      NEW M8 ( 32000 100020 ) ( * 60000 ) ;
END NETS
END DESIGN
