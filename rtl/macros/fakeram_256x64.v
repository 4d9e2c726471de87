// Simulation model of the kit's 256x64 single-port SRAM macro.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:255];

  // A write also reads, and returns the old word.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1)
        memory[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        memory[addr_in] <= {64{1'bx}};
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
