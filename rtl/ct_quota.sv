// Tenant quota file with its forwarding, charges and credits, and the over-quota vectors.
module ct_quota
  import ct_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // INSERTER READ AT EDGE 2
  input  logic         hash_valid,
  input  logic [1:0]   hash_operation,
  input  logic [7:0]   hash_tenant,
  input  logic         read_valid,

  // INSERTER QUOTA AT EDGE 3
  output logic [15:0]  quota_count,
  output logic [15:0]  quota_limit,
  output logic         quota_credited,

  // CHARGE AT EDGE 5
  input  logic         charge,
  input  logic [7:0]   charge_tenant,
  input  logic [15:0]  charge_count,

  // CREDIT, READ AT EDGE 5 AND WRITTEN AT EDGE 6
  input  logic         credit,
  input  logic [7:0]   credit_tenant,
  output logic         previous_clear,

  // OVER-QUOTA VECTOR
  output logic [255:0] over_quota,

  // APB QUOTA ACCESS
  input  logic         quota_slot,
  input  logic         quota_write,
  input  logic [7:0]   quota_tenant,
  input  logic [15:0]  quota_write_limit,
  output logic         quota_done,
  output logic [15:0]  quota_read_count,
  output logic [15:0]  quota_read_limit,

  // INITIALISATION
  input  logic         init_write,
  input  logic [7:0]   init_bucket,
  input  logic         init_keep_limits
);

  localparam int GROUPS = 8;

  logic [255:0]       one_over;
  logic [GROUPS-1:0]  group_clk;
  logic               quota_clk;

  logic               read_enable;
  logic [6:0]         read_address;
  logic [63:0]        read_data;
  logic               write_enable;
  logic [6:0]         write_address;
  logic [63:0]        write_mask;
  logic [63:0]        write_data;

  logic [31:0]        inserter_half;
  logic [15:0]        inserter_count;

  logic               credit_read;         // victim word on the read port
  logic [7:0]         credit_read_tenant;
  logic [31:0]        credit_half;
  logic [15:0]        credited_count;
  logic               credit_written;      // credit written at the last edge
  logic [7:0]         credit_written_tenant;
  logic [15:0]        credit_written_count;

  logic               access_write;
  logic [7:0]         access_tenant;
  logic [15:0]        access_limit;
  logic [4:0]         access_stage;
  logic               access_drive;
  logic               access_data;
  logic [31:0]        access_half;

  logic               recompute;
  logic [7:0]         recompute_tenant;
  logic [15:0]        recompute_count;
  logic [15:0]        recompute_limit;
  logic [16:0]        recompute_margin;
  logic               recompute_over;
  logic               recompute_one_over;
  logic               clear;

  // APB ACCESS SEQUENCE
  // The access reads and writes at the fifth edge after its slot, when the request ahead
  // of it has made its last write and the request behind it has not yet read.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      access_stage <= '0;
      quota_done <= 1'b0;
    end else begin
      access_stage <= {access_stage[3:0], quota_slot};
      quota_done <= access_data;
    end
  end

  assign access_drive = access_stage[3];
  assign access_data = access_stage[4];

  always_ff @(posedge clk) begin
    if (quota_slot) begin
      access_write <= quota_write;
      access_tenant <= quota_tenant;
      access_limit <= quota_write_limit;
    end
  end

  // READ PORT
  always_comb begin
    read_enable = 1'b0;
    read_address = hash_tenant[7:1];
    if (hash_valid && (hash_operation == OP_INSERT)) begin
      read_enable = 1'b1;
      read_address = hash_tenant[7:1];
    end else if (credit) begin
      read_enable = 1'b1;
      read_address = credit_tenant[7:1];
    end else if (access_drive) begin
      read_enable = 1'b1;
      read_address = access_tenant[7:1];
    end
  end

  // WRITE PORT
  // Each tenant owns one half of a word, {limit, count}, and only its own field is written.
  always_comb begin
    write_enable = 1'b0;
    write_address = charge_tenant[7:1];
    write_mask = '0;
    write_data = '0;
    if (init_write) begin
      write_enable = ~init_bucket[7];
      write_address = init_bucket[6:0];
      write_mask = init_keep_limits ? 64'h0000_ffff_0000_ffff : 64'hffff_ffff_ffff_ffff;
      write_data = init_keep_limits ? 64'd0 : 64'hffff_0000_ffff_0000;
    end else if (charge) begin
      write_enable = 1'b1;
      write_address = charge_tenant[7:1];
      write_mask = charge_tenant[0] ? 64'h0000_ffff_0000_0000 : 64'h0000_0000_0000_ffff;
      write_data = {2{16'd0, charge_count}};
    end else if (credit_read) begin
      write_enable = 1'b1;
      write_address = credit_read_tenant[7:1];
      write_mask = credit_read_tenant[0] ? 64'h0000_ffff_0000_0000 : 64'h0000_0000_0000_ffff;
      write_data = {2{16'd0, credited_count}};
    end else if (access_drive && access_write) begin
      write_enable = 1'b1;
      write_address = access_tenant[7:1];
      write_mask = access_tenant[0] ? 64'hffff_0000_0000_0000 : 64'h0000_0000_ffff_0000;
      write_data = {2{access_limit, 16'd0}};
    end
  end

  ct_quota_ram u_quota_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask),
    .write_data    (write_data)
  );

  // INSERTER COUNT
  // The read at edge 2 misses the charge of the operation ahead (edge 3) and a credit
  // written at edge 2 itself, so both are forwarded. The credit of the operation ahead
  // lands after our decision and is handled there through quota_credited.
  assign inserter_half = hash_tenant[0] ? read_data[63:32] : read_data[31:0];

  always_comb begin
    if (charge && (charge_tenant == hash_tenant)) begin
      inserter_count = charge_count;
    end else if (credit_written && (credit_written_tenant == hash_tenant)) begin
      inserter_count = credit_written_count;
    end else begin
      inserter_count = inserter_half[15:0];
    end
  end

  ct_clock_gate u_quota_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (quota_clk)
  );

  always_ff @(posedge quota_clk) begin
    quota_count <= inserter_count;
    quota_limit <= inserter_half[31:16];
    quota_credited <= credit & (credit_tenant == hash_tenant);
  end

  // CREDIT
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_read <= 1'b0;
      credit_written <= 1'b0;
    end else begin
      credit_read <= credit;
      credit_written <= credit_read;
    end
  end

  always_ff @(posedge clk) begin
    credit_read_tenant <= credit_tenant;
    credit_written_tenant <= credit_read_tenant;
    credit_written_count <= credited_count;
    previous_clear <= credit & one_over[credit_tenant];
  end

  assign credit_half = credit_read_tenant[0] ? read_data[63:32] : read_data[31:0];
  assign credited_count = credit_half[15:0] - 16'd1;

  // APB ACCESS RESULT
  assign access_half = access_tenant[0] ? read_data[63:32] : read_data[31:0];

  always_ff @(posedge clk) begin
    if (access_data) begin
      quota_read_count <= access_half[15:0];
      quota_read_limit <= access_half[31:16];
    end
  end

  // OVER-QUOTA RECOMPUTE
  // After a credit the margin is count - 1 - limit, after a limit write count - limit.
  // One adder serves both, with the carry in selecting the form.
  assign recompute = credit_read | (access_data & access_write);
  assign recompute_tenant = credit_read ? credit_read_tenant : access_tenant;
  assign recompute_count = credit_read ? credit_half[15:0] : access_half[15:0];
  assign recompute_limit = credit_read ? credit_half[31:16] : access_limit;
  assign recompute_margin = {1'b0, recompute_count} + {1'b1, ~recompute_limit} + {16'd0, ~credit_read};
  assign recompute_over = ~recompute_margin[16] & (recompute_margin[15:0] != 16'd0);
  assign recompute_one_over = (recompute_margin == 17'd1);

  // OVER-QUOTA VECTORS
  // A credit clears the over-quota bit at edge 5 when the tenant was exactly one over,
  // so the next operation sees it. Both vectors are then rewritten from the count at edge 6.
  assign clear = credit;

  for (genvar g = 0; g < GROUPS; g++) begin : g_vector_group
    ct_clock_gate u_vector_gate (
      .clk         (clk),
      .enable      (init_write
                    | (clear & (credit_tenant[7:5] == g))
                    | (recompute & (recompute_tenant[7:5] == g))),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    for (genvar t = 0; t < 32; t++) begin : g_tenant
      logic over_q;
      logic one_over_q;

      always_ff @(posedge group_clk[g]) begin
        if (init_write) begin
          over_q <= 1'b0;
          one_over_q <= 1'b0;
        end else if (recompute && (recompute_tenant == 8'(32 * g + t))) begin
          over_q <= recompute_over;
          one_over_q <= recompute_one_over;
        end else if (clear && (credit_tenant == 8'(32 * g + t))) begin
          over_q <= over_q & ~one_over_q;
        end
      end

      assign over_quota[32 * g + t] = over_q;
      assign one_over[32 * g + t] = one_over_q;
    end
  end

  // CHECKS
  // Reads alternate between inserters (even edges) and victims or APB accesses (odd edges),
  // and so do charges and credits on the write port.
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(hash_valid && (hash_operation == OP_INSERT) && (credit || access_drive)));
      assert (!(credit && access_drive));
      assert (!(charge && (credit_read || init_write || access_drive)));
      assert (!(credit_read && (init_write || access_data)));
    end
  end

endmodule
