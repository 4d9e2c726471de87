// Simulation model of the kit's 256x64 single-port SRAM macro, under the kit's read rule.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:255];
  integer random_words = 0;

  // Read data is unknown in the kit's model until the first enabled edge.
  initial rd_out = {$urandom, $urandom};

  // A write also reads, and returns the old word. An edge with the enable low leaves the read data
  // unknown in the kit's model; a two-state simulator gets a fresh random word instead.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1)
        memory[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        memory[addr_in] <= {64{1'bx}};
    end
    else begin
      rd_out <= {$urandom, $urandom};
      random_words = random_words + 1;
    end
  end

  // RANDOM WORDS GIVEN
  final $display("- kit read rule: %0d random words at %m", random_words);

endmodule
