VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 388800 601560 ) ;
COMPONENTS 3 ;
    - u_core_reset.u_peer_sync.stage1\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 300024 100440 ) N ;
    - u_read_fifo.u_read_to_write.stage1\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 300024 101520 ) FS ;
    - u_read_fifo.u_read_to_write.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 300024 102600 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[48] + NET scan_in[48] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 300000 0 ) N ;
    - scan_out[48] + NET scan_out[48] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 301000 0 ) N ;
END PINS
NETS 3 ;
    - scan_in[48] ( PIN scan_in[48] ) ( u_read_fifo.u_read_to_write.stage1\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_48_1 ( u_read_fifo.u_read_to_write.stage1\[0\]$_DFF_P_ QN ) ( u_read_fifo.u_read_to_write.q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[48] ( u_read_fifo.u_read_to_write.q\[0\]$_DFF_P_ QN ) ( PIN scan_out[48] ) + USE SIGNAL ;
END NETS
END DESIGN
