// Macro models for the gating proofs, with the kit's read rule and no stored words.

// SINGLE-PORT SRAM
// An edge with the enable high returns stored_word, which the proof script ties between the
// two copies of a module. An edge with the enable low returns unknown_word, which is left
// undriven, so the proof flow makes it a free value of its own in every step. The macro keeps
// the last command it performed, and command_parity toggles with each one, so that the miter
// can compare the command sequences of the two copies.
module kit_rule_sram #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 32
) (
  output logic [DATA_BITS-1:0]    rd_out,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic                    we_in,
  input  logic [DATA_BITS-1:0]    wd_in,
  input  logic                    clk,
  input  logic                    ce_in
);

  (* keep *) logic [DATA_BITS-1:0]                stored_word;
  (* keep *) logic [DATA_BITS-1:0]                unknown_word;
  (* keep *) logic                                command_parity;
  (* keep *) logic [1+ADDRESS_BITS+DATA_BITS-1:0] command;         // {write, address, write data}

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= stored_word;
      command_parity <= ~command_parity;
      command <= {we_in, addr_in, we_in ? wd_in : DATA_BITS'(0)};
    end else begin
      rd_out <= unknown_word;
    end
  end

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  kit_rule_sram #(.ADDRESS_BITS(8), .DATA_BITS(128)) u_sram (.*);

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  kit_rule_sram #(.ADDRESS_BITS(8), .DATA_BITS(64)) u_sram (.*);

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  kit_rule_sram #(.ADDRESS_BITS(8), .DATA_BITS(32)) u_sram (.*);

endmodule

// TWO-PORT REGISTER FILE
// Each port has its own clock, and each keeps its own command record. A write command is
// recorded with its data masked, because the macro writes the masked bits only.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  (* keep *) logic [63:0]  stored_word;
  (* keep *) logic [63:0]  unknown_word;
  (* keep *) logic         read_parity;
  (* keep *) logic [6:0]   read_command;     // address
  (* keep *) logic         write_parity;
  (* keep *) logic [134:0] write_command;    // {address, mask, masked data}

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= stored_word;
      read_parity <= ~read_parity;
      read_command <= raddr_in;
    end else begin
      rdata_out <= unknown_word;
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      write_parity <= ~write_parity;
      write_command <= {waddr_in, wmask_in, wdata_in & wmask_in};
    end
  end

endmodule
