// Case for flow/bus_ports.py: two bit-split ports and a scalar.
module bus_case(clk, \d[0] , \d[1] , \q[0] , \q[1] );
  input clk;
  wire clk;
  input \d[0] ;
  wire \d[0] ;
  input \d[1] ;
  wire \d[1] ;
  output \q[0] ;
  wire \q[0] ;
  output \q[1] ;
  wire \q[1] ;
  BUFx2_ASAP7_75t_L u0 (.A(\d[0] ), .Y(\q[0] ));
  BUFx2_ASAP7_75t_L u1 (.A(\d[1] ), .Y(\q[1] ));
endmodule
