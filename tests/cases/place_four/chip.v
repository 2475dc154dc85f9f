module chip ();
  rxfe port0 ();
  rxfe port1 ();
  rxfe port2 ();
  rxfe port3 ();
endmodule
