# Deliberately bad: spare flop spare_t02_01_flop has SE on a tie-high net, spare_t01_01_flop is tied low as it should be
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN otu4_tx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 0 ) ( 20000 10000 ) ( 10000 10000 ) ( 10000 20000 ) ( 0 20000 ) ;
COMPONENTS 22 ;
- u_axi_regs.tti\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- u_axi_regs.tti\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
- u_row_buffer.read_row\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1620 ) N ;
- u_row_buffer.read_row\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 1620 ) N ;
- u_fec_encoder.parity_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
- u_fec_encoder.parity_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
- u_axi_regs.s_axi_rdata\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 2700 ) N ;
- u_axi_regs.tti\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 2700 ) N ;
- u_scrambler.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 3240 ) N ;
- u_scrambler.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 3240 ) N ;
- u_lane_bank0.pack\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 3780 ) N ;
- u_lane_bank0.pack\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 3780 ) N ;
- u_lane_bank1.pack\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 4320 ) N ;
- u_lane_bank1.pack\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 4320 ) N ;
- u_lane_fifo0.read_code\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 4860 ) N ;
- u_lane_tx0.lane_data\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 4860 ) N ;
- spare_t01_01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
- spare_t01_01_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 12500 1080 ) N ;
- spare_t01_01_flop SDFHx1_ASAP7_75t_R + PLACED ( 13000 1080 ) N ;
- spare_t02_01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 12000 1620 ) N ;
- spare_t02_01_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 12500 1620 ) N ;
- spare_t02_01_flop SDFHx1_ASAP7_75t_R + PLACED ( 13000 1620 ) N ;
END COMPONENTS
PINS 16 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 1000 42 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 5000 42 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 1432 42 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 5432 42 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 1864 42 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 5864 42 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 2296 42 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 6296 42 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 2728 42 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 6728 42 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 3160 42 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 7160 42 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 3592 42 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 7592 42 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 4024 42 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 8024 42 ) N ;
END PINS
NETS 30 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_axi_regs.tti\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
- scan_link_0 ( u_axi_regs.tti\[0\]$_DFFE_PP_ QN ) ( u_axi_regs.tti\[1\]$_DFFE_PP_ SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( u_axi_regs.tti\[1\]$_DFFE_PP_ QN ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( u_row_buffer.read_row\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
- scan_link_1 ( u_row_buffer.read_row\[0\]$_DFF_P_ QN ) ( u_row_buffer.read_row\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
- scan_out[1] ( PIN scan_out[1] ) ( u_row_buffer.read_row\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( u_fec_encoder.parity_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
- scan_link_2 ( u_fec_encoder.parity_q\[0\]$_DFF_P_ QN ) ( u_fec_encoder.parity_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
- scan_out[2] ( PIN scan_out[2] ) ( u_fec_encoder.parity_q\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) ( u_axi_regs.s_axi_rdata\[5\]$_DFFE_PP_ SI ) + USE SIGNAL ;
- scan_link_3 ( u_axi_regs.s_axi_rdata\[5\]$_DFFE_PP_ QN ) ( u_axi_regs.tti\[2\]$_DFFE_PP_ SI ) + USE SIGNAL ;
- scan_out[3] ( PIN scan_out[3] ) ( u_axi_regs.tti\[2\]$_DFFE_PP_ QN ) + USE SIGNAL ;
- scan_in[4] ( PIN scan_in[4] ) ( u_scrambler.state\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
- scan_link_4 ( u_scrambler.state\[0\]$_DFF_P_ QN ) ( u_scrambler.state\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
- scan_out[4] ( PIN scan_out[4] ) ( u_scrambler.state\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
- scan_in[5] ( PIN scan_in[5] ) ( u_lane_bank0.pack\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
- scan_link_5 ( u_lane_bank0.pack\[0\]$_DFF_P_ QN ) ( u_lane_bank0.pack\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
- scan_out[5] ( PIN scan_out[5] ) ( u_lane_bank0.pack\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
- scan_in[6] ( PIN scan_in[6] ) ( u_lane_bank1.pack\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
- scan_link_6 ( u_lane_bank1.pack\[0\]$_DFF_P_ QN ) ( u_lane_bank1.pack\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
- scan_out[6] ( PIN scan_out[6] ) ( u_lane_bank1.pack\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
- scan_in[7] ( PIN scan_in[7] ) ( u_lane_fifo0.read_code\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
- scan_link_7 ( u_lane_fifo0.read_code\[0\]$_DFF_P_ QN ) ( u_lane_tx0.lane_data\[9\]$_DFF_P_ SI ) + USE SIGNAL ;
- scan_out[7] ( PIN scan_out[7] ) ( u_lane_tx0.lane_data\[9\]$_DFF_P_ QN ) + USE SIGNAL ;
- spare_t01_01_tielo_net ( spare_t01_01_tielo L ) ( spare_t01_01_flop D ) ( spare_t01_01_flop SI ) ( spare_t01_01_flop SE ) + USE SIGNAL ;
- spare_t01_01_tiehi_net ( spare_t01_01_tiehi H ) + USE SIGNAL ;
- spare_t01_01_flop_qn ( spare_t01_01_flop QN ) + USE SIGNAL ;
- spare_t02_01_tielo_net ( spare_t02_01_tielo L ) ( spare_t02_01_flop D ) ( spare_t02_01_flop SI ) + USE SIGNAL ;
- spare_t02_01_tiehi_net ( spare_t02_01_tiehi H ) ( spare_t02_01_flop SE ) + USE SIGNAL ;
- spare_t02_01_flop_qn ( spare_t02_01_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
