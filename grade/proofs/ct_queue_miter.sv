// Port equivalence of the speed grade's output queue with the ECO release's, from reset.
module ct_queue_miter #(
  parameter int WIDTH = 4
) (
  input  logic             step,
  input  logic             rst_sync_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_record,
  input  logic             out_ready
);

  logic             eco_out_valid;
  logic [WIDTH-1:0] eco_out_record;
  logic [1:0]       eco_write_pointer;
  logic [1:0]       eco_read_pointer;
  logic [1:0]       eco_stored;
  logic [WIDTH-1:0] eco_entry [3];
  logic             grade_out_valid;
  logic [WIDTH-1:0] grade_out_record;
  logic [1:0]       grade_write_pointer;
  logic [1:0]       grade_read_pointer;
  logic [1:0]       grade_stored;
  logic [WIDTH-1:0] grade_entry [3];
  logic             clk = 1'b0;
  logic             reset_done = 1'b0;
  logic             head_free;
  logic [1:0]       place;

  // CLOCK
  // The script turns this register into one on the solver's step, so clk toggles in every step
  // and a cycle cannot stretch over steps.
  always_ff @(posedge step) begin
    clk <= ~clk;
  end

  // COPIES
  // Scan mode loads the head of the ECO copy while it is held, so the miter covers the
  // functional mode only (scan_en low).
  ct_queue_eco u_eco (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (1'b0),
    .push          (push),
    .push_record   (push_record),
    .out_valid     (eco_out_valid),
    .out_ready     (out_ready),
    .out_record    (eco_out_record),
    .write_pointer (eco_write_pointer),
    .read_pointer  (eco_read_pointer),
    .stored        (eco_stored),
    .entry_0       (eco_entry[0]),
    .entry_1       (eco_entry[1]),
    .entry_2       (eco_entry[2])
  );

  ct_queue_grade u_grade (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (1'b0),
    .push          (push),
    .push_record   (push_record),
    .out_valid     (grade_out_valid),
    .out_ready     (out_ready),
    .out_record    (grade_out_record),
    .write_pointer (grade_write_pointer),
    .read_pointer  (grade_read_pointer),
    .stored        (grade_stored),
    .entry_0       (grade_entry[0]),
    .entry_1       (grade_entry[1]),
    .entry_2       (grade_entry[2])
  );

  // RESET AND INPUT RULE
  // Both copies power up in the same state. The head and the entries have no reset, and the
  // head loads from the entries during the reset cycle.
  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  assign head_free = ~eco_out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!reset_done) begin
      assume (!rst_sync_n);
      assume (eco_write_pointer == grade_write_pointer);
      assume (eco_read_pointer == grade_read_pointer);
      assume (eco_stored == grade_stored);
      assume (eco_out_valid == grade_out_valid);
      assume (eco_out_record == grade_out_record);
      for (int k = 0; k < 3; k++) begin
        assume (eco_entry[k] == grade_entry[k]);
      end
    end
    assume (!(push && (eco_stored == 2'd3) && !head_free));
  end

  // PORTS
  always_ff @(posedge clk) begin
    if (reset_done) begin
      assert (eco_out_valid == grade_out_valid);
      assert (eco_out_record == grade_out_record);
    end
  end

  // SHARED STATE
  // Pointers and count are the same registers in both copies. An entry is compared only
  // while it is counted, because the grade also writes the place of a record that goes
  // straight to the head.
  always_ff @(posedge clk) begin
    if (reset_done) begin
      assert (eco_write_pointer == grade_write_pointer);
      assert (eco_read_pointer == grade_read_pointer);
      assert (eco_stored == grade_stored);
      assert (eco_out_valid || (eco_stored == 2'd0));
      assert (eco_write_pointer != 2'd3);
      assert (eco_read_pointer != 2'd3);
      assert (eco_write_pointer == 2'((eco_read_pointer + eco_stored) % 3));
      for (int k = 0; k < 3; k++) begin
        place = 2'((eco_read_pointer + k) % 3);
        if (k < eco_stored) begin
          assert (eco_entry[place] == grade_entry[place]);
        end
      end
    end
  end

endmodule
