// Case for flow/bus_ports.py: bus d lacks bit 1 of 0 to 2.
module bus_case(clk, \d[0] , \d[2] , \q[0] , \q[1] );
  input clk;
  wire clk;
  input \d[0] ;
  input \d[2] ;
  wire \d[2] ;
  wire \d[0] ;
  output \q[0] ;
  wire \q[0] ;
  output \q[1] ;
  wire \q[1] ;
  BUFx2_ASAP7_75t_L u0 (.A(\d[0] ), .Y(\q[0] ));
  BUFx2_ASAP7_75t_L u1 (.A(clk), .Y(\q[1] ));
endmodule
