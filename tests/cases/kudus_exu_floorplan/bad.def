# A top that breaks each floorplan target once, for the top floorplan check:
# a square die (outline), u_pipe6 not mirrored (tile_rows), 18 um between u_pipe1 and
# u_pipe2 (channels), a register file port on the west edge and a port in no group
# (pin_edges), and a signal wire on M8 (routing_layers).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kudus_exu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 8 ;
- u_pipe0 exu_pipe + FIXED ( 20000 10000 ) N ;
- u_pipe1 exu_pipe + FIXED ( 112000 10000 ) N ;
- u_pipe2 exu_pipe + FIXED ( 210000 10000 ) N ;
- u_pipe3 exu_pipe + FIXED ( 302000 10000 ) N ;
- u_pipe4 exu_pipe + FIXED ( 20000 102000 ) FS ;
- u_pipe5 exu_pipe + FIXED ( 112000 102000 ) FS ;
- u_pipe6 exu_pipe + FIXED ( 210000 102000 ) N ;
- u_pipe7 exu_pipe + FIXED ( 302000 102000 ) FS ;
END COMPONENTS
PINS 4 ;
- disp_valid[0] + NET disp_valid[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -250 -12 ) ( 250 12 )
    + PLACED ( 250 50000 ) N ;
- rf_wb_valid[0] + NET rf_wb_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -250 -12 ) ( 250 12 )
    + PLACED ( 250 60000 ) N ;
- ld_miss[0] + NET ld_miss[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -250 ) ( 12 250 )
    + PLACED ( 100000 399750 ) N ;
- spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -250 ) ( 12 250 )
    + PLACED ( 150000 399750 ) N ;
END PINS
NETS 2 ;
- disp_valid[0] ( PIN disp_valid[0] )
  + ROUTED M4 ( 250 50000 ) ( 5000 * )
  NEW M8 ( 5000 50000 ) ( 5000 90000 ) ;
- ld_miss[0] ( PIN ld_miss[0] )
  + ROUTED M7 ( 100000 399750 ) ( * 300000 ) ;
END NETS
END DESIGN
