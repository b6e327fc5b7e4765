// Joins the register responses of the two partitions on one side of the die.
module rake_bus_join (
  input  logic [1:0]       ack,
  input  logic [1:0][31:0] rdata,
  input  logic [1:0]       err,
  output logic [31:0]      side_rdata,
  output logic             side_err
);

  // Partitions drive zero outside their acknowledge
  assign side_rdata = rdata[0] | rdata[1];
  assign side_err = |(ack & err);

endmodule
