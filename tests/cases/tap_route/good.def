VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sandbank_srs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 22 ;
    - u_ifft.u_reorder.g_bank\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 0 0 ) FN ;
    - u_ifft.u_reorder.g_bank\[1\].u_ram.u_macro fakeram_256x64 + FIXED ( 12000 0 ) N ;
    - read_select_re OR2x2_ASAP7_75t_R + PLACED ( 11000 3000 ) N ;
    - read_select_im OR2x2_ASAP7_75t_R + PLACED ( 11000 3500 ) FS ;
    - u_ifft.u_reorder.tap_re\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 10500 4900 ) N ;
    - u_ifft.u_reorder.tap_im\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 10500 6900 ) FS ;
    - u_back.u_power.re1\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10500 14900 ) S ;
    - u_back.u_power.re2\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10500 24900 ) N ;
    - u_back.u_power.re3\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10500 34900 ) FN ;
    - u_back.u_power.fan_re\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10500 44900 ) N ;
    - u_back.u_power.im1\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12500 14900 ) N ;
    - u_back.u_power.im2\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12500 24900 ) FS ;
    - u_back.u_power.im3\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12500 34900 ) N ;
    - u_back.u_power.fan_im\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12500 44900 ) S ;
    - u_back.u_power.re1\[0\]$_DFF_P__5 TIELOx1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
    - fan_invert_im INVx1_ASAP7_75t_R + PLACED ( 13000 46000 ) N ;
    - u_back.g_engine\[0\].u_engine.peak_re\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 20500 44900 ) N ;
    - u_back.g_engine\[0\].u_engine.done_re\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10500 54900 ) FN ;
    - u_back.g_engine\[0\].u_engine.peak_im\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 12500 54900 ) N ;
    - u_back.g_engine\[0\].u_engine.done_im\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22500 44900 ) FS ;
    - u_back.u_sched.tap_n3\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30500 50900 ) N ;
    - u_back.u_writer.stage\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 34500 54900 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -10 -10 ) ( 10 10 )
        + PLACED ( 20000 0 ) N ;
END PINS
NETS 16 ;
    - clk_core ( PIN clk_core ) ( u_ifft.u_reorder.g_bank\[0\].u_ram.u_macro clk ) ( u_ifft.u_reorder.g_bank\[1\].u_ram.u_macro clk )
      ( u_ifft.u_reorder.tap_re\[0\]$_DFFE_PP_ CLK ) ( u_ifft.u_reorder.tap_im\[0\]$_DFFE_PP_ CLK )
      ( u_back.u_power.re1\[0\]$_DFF_P_ CLK ) ( u_back.u_power.re2\[0\]$_DFF_P_ CLK ) ( u_back.u_power.re3\[0\]$_DFF_P_ CLK )
      ( u_back.u_power.fan_re\[0\]$_DFF_P_ CLK ) ( u_back.u_power.im1\[0\]$_DFF_P_ CLK ) ( u_back.u_power.im2\[0\]$_DFF_P_ CLK )
      ( u_back.u_power.im3\[0\]$_DFF_P_ CLK ) ( u_back.u_power.fan_im\[0\]$_DFF_P_ CLK )
      ( u_back.g_engine\[0\].u_engine.peak_re\[0\]$_DFFE_PP_ CLK ) ( u_back.g_engine\[0\].u_engine.done_re\[0\]$_DFF_P_ CLK )
      ( u_back.g_engine\[0\].u_engine.peak_im\[0\]$_DFFE_PP_ CLK ) ( u_back.g_engine\[0\].u_engine.done_im\[0\]$_DFF_P_ CLK )
      ( u_back.u_sched.tap_n3\[0\]$_DFF_P_ CLK ) ( u_back.u_writer.stage\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - read_re_0 ( u_ifft.u_reorder.g_bank\[0\].u_ram.u_macro rd_out[0] ) ( read_select_re A ) + USE SIGNAL ;
    - read_re_1 ( u_ifft.u_reorder.g_bank\[1\].u_ram.u_macro rd_out[0] ) ( read_select_re B ) + USE SIGNAL ;
    - read_im_0 ( u_ifft.u_reorder.g_bank\[0\].u_ram.u_macro rd_out[20] ) ( read_select_im A ) + USE SIGNAL ;
    - read_im_1 ( u_ifft.u_reorder.g_bank\[1\].u_ram.u_macro rd_out[20] ) ( read_select_im B ) + USE SIGNAL ;
    - tap_re_d ( read_select_re Y ) ( u_ifft.u_reorder.tap_re\[0\]$_DFFE_PP_ D ) + USE SIGNAL
      + ROUTED M2 ( 11200 3100 ) ( * 5000 )
      NEW M2 ( 11200 5000 ) ( 11000 * ) ;
    - tap_im_d ( read_select_im Y ) ( u_ifft.u_reorder.tap_im\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - tap_re_q ( u_ifft.u_reorder.tap_re\[0\]$_DFFE_PP_ QN ) ( u_back.u_power.re1\[0\]$_DFF_P_ D ) ( u_ifft.u_reorder.tap_im\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - tap_im_q ( u_ifft.u_reorder.tap_im\[0\]$_DFFE_PP_ QN ) ( u_back.u_power.im1\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - re1_q ( u_back.u_power.re1\[0\]$_DFF_P_ QN ) ( u_back.u_power.re2\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - re2_q ( u_back.u_power.re2\[0\]$_DFF_P_ QN ) ( u_back.u_power.re3\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - re3_q ( u_back.u_power.re3\[0\]$_DFF_P_ QN ) ( u_back.u_power.fan_re\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - im1_q ( u_back.u_power.im1\[0\]$_DFF_P_ QN ) ( u_back.u_power.im2\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - im2_q ( u_back.u_power.im2\[0\]$_DFF_P_ QN ) ( u_back.u_power.im3\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - im3_q ( u_back.u_power.im3\[0\]$_DFF_P_ QN ) ( u_back.u_power.fan_im\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - fan_re_q ( u_back.u_power.fan_re\[0\]$_DFF_P_ QN ) ( u_back.g_engine\[0\].u_engine.peak_re\[0\]$_DFFE_PP_ D ) ( u_back.g_engine\[0\].u_engine.done_re\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - fan_im_q ( u_back.u_power.fan_im\[0\]$_DFF_P_ QN ) ( fan_invert_im A ) + USE SIGNAL ;
    - fan_im_n ( fan_invert_im Y ) ( u_back.g_engine\[0\].u_engine.peak_im\[0\]$_DFFE_PP_ D ) ( u_back.g_engine\[0\].u_engine.done_im\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
