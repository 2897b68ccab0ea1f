// ------------------------------------------------------------------------
// store_bind.sv
// Dump beat spacing at every profile store
// ------------------------------------------------------------------------

module store_dump_spacing (
  input logic clk,
  input logic rst_n,
  input logic dump_valid
);

  logic last_beat = 1'b0;
  int   beats     = 0;
  int   faults    = 0;

  // The store writes a beat from its word register two edges after it
  // arrives, so a beat on the next edge would overwrite it first.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      last_beat <= 1'b0;
    end else begin
      if (dump_valid !== 1'b0 && dump_valid !== 1'b1) begin
        faults++;
        $error("SPACING: %m: dump_valid is %b out of reset", dump_valid);
      end else if (dump_valid && last_beat) begin
        faults++;
        $error("SPACING: %m: dump_valid high on two consecutive edges, beat %0d", beats + 1);
      end
      if (dump_valid === 1'b1)
        beats++;
      last_beat <= dump_valid === 1'b1;
    end
  end

  final
    $display("SPACING %m: %0d beats, %0d faults", beats, faults);

endmodule

bind pac_profile_store store_dump_spacing u_dump_spacing (
  .clk        (clk),
  .rst_n      (rst_n),
  .dump_valid (dump_valid)
);
