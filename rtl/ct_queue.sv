// Four-record output queue with its head in a register at the ports.
module ct_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_record,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_record
);

  // The head register is one of the four places, so three more are stored behind it.
  localparam int STORED = 3;

  logic [WIDTH-1:0]  entry [STORED];
  logic [STORED-1:0] entry_clk;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [1:0]        stored;
  logic              pop;
  logic              head_free;
  logic              take_stored;
  logic              take_push;
  logic              store_push;
  logic              head_clk;
  logic [WIDTH-1:0]  stored_head;

  assign pop = out_valid & out_ready;
  assign head_free = ~out_valid | pop;
  assign take_stored = head_free & (stored != 2'd0);
  assign take_push = head_free & (stored == 2'd0) & push;
  assign store_push = push & ~take_push;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      stored <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (take_stored) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      stored <= stored + {1'b0, store_push} - {1'b0, take_stored};
      out_valid <= take_stored | take_push | (out_valid & ~pop);
    end
  end

  // STORED ENTRIES
  for (genvar i = 0; i < STORED; i++) begin : g_entry
    logic [WIDTH-1:0] entry_q;

    ct_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store_push & (write_pointer == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= push_record;
    end

    assign entry[i] = entry_q;
  end

  // HEAD
  always_comb begin
    case (read_pointer)
      2'd0: stored_head = entry[0];
      2'd1: stored_head = entry[1];
      default: stored_head = entry[2];
    endcase
  end

  ct_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take_stored | take_push),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_record <= take_stored ? stored_head : push_record;
  end

  // CHECKS
  // Every record has a place reserved at acceptance, so a push never finds the queue full.
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(store_push && (stored == 2'(STORED))));
    end
  end

endmodule
