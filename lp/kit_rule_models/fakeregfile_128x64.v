// Simulation model of the kit's 128x64 two-port register file, under the kit's read rule.
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] memory [0:127];
  integer random_words = 0;

  // Read data is unknown in the kit's model until the first enabled read edge.
  initial rdata_out = {$urandom, $urandom};

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
  end

  // READ PORT
  // With one clock on both ports, a read of the word being written returns the old word. An edge
  // with the read enable low leaves the read data unknown in the kit's model; a two-state
  // simulator gets a fresh random word instead.
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= memory[raddr_in];
    else begin
      rdata_out <= {$urandom, $urandom};
      random_words = random_words + 1;
    end
  end

  // RANDOM WORDS GIVEN
  final $display("- kit read rule: %0d random words at %m", random_words);

endmodule
