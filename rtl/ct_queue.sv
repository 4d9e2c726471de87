// Four-record output queue.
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

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             pop;

  assign pop = out_valid & out_ready;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
      out_valid <= (count + {2'd0, push} - {2'd0, pop}) != 3'd0;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    ct_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= push_record;
    end

    assign entry[i] = entry_q;
  end

  assign out_record = entry[read_pointer];

  // CHECKS
  // Every record has a place reserved at acceptance, so a push never finds the queue full.
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(push && (count == 3'd4)));
    end
  end

endmodule
