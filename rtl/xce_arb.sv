// ==============================================================================
// xce_arb.sv : walk/copy read-address arbiter
// ==============================================================================

module xce_arb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Op stream from the sequencer
  input  logic        op_valid,
  input  logic        op_src_valid,
  input  logic [47:6] op_src_addr,
  input  logic        op_dst_valid,
  input  logic [47:6] op_dst_addr,
  input  logic        op_first,
  input  logic        op_last,
  input  logic [1:0]  op_entry,
  input  logic [5:0]  op_delta,
  input  logic [5:0]  op_strb_first,
  input  logic [5:0]  op_strb_last,
  input  logic        op_fault,
  output logic        op_credit,

  // Walker requests
  input  logic        wreq_valid_src,
  input  logic [47:3] wreq_addr_src,
  output logic        wreq_ready_src,
  input  logic        wreq_valid_dst,
  input  logic [47:3] wreq_addr_dst,
  output logic        wreq_ready_dst,

  // Rotator queue
  input  logic        queue_space,
  input  logic [5:0]  queue_tail,
  output logic        push_valid,
  output logic        push_src_valid,
  output logic [47:6] push_src_addr,
  output logic        push_dst_valid,
  output logic [47:6] push_dst_addr,
  output logic        push_first,
  output logic        push_last,
  output logic [1:0]  push_entry,
  output logic [5:0]  push_delta,
  output logic [5:0]  push_strb_first,
  output logic [5:0]  push_strb_last,
  output logic        push_fault,

  // Read channel
  input  logic        ar_space,
  input  logic        tracker_available,
  output logic        ar_push,
  output logic        ar_push_walk,
  output logic        ar_push_side,
  output logic [47:3] ar_push_addr,
  output logic [5:0]  ar_push_slot,

  output logic        arb_empty
);

  localparam int OP_CREDITS = 8;
  localparam int OP_BITS    = 109;

  // ----------------------------------------------------------------------------
  // Op FIFO, bypassed when empty
  // ----------------------------------------------------------------------------

  logic [OP_BITS-1:0] op_word;
  logic [OP_BITS-1:0] fifo_word [OP_CREDITS];
  logic [OP_BITS-1:0] current_word;
  logic [2:0]         fifo_read_pointer;
  logic [2:0]         fifo_write_pointer;
  logic [3:0]         fifo_count;
  logic [3:0]         fifo_count_next;
  logic               fifo_empty;
  logic               fifo_write;
  logic               fifo_read;
  logic               current_valid;
  logic               current_read;
  logic               op_go;

  assign op_word = {op_src_valid, op_dst_valid, op_first, op_last, op_entry, op_delta,
                    op_strb_first, op_strb_last, op_fault, op_src_addr, op_dst_addr};

  assign current_word  = fifo_empty ? op_word : fifo_word[fifo_read_pointer];
  assign current_valid = fifo_empty ? op_valid : 1'b1;

  assign {push_src_addr, push_dst_addr} = current_word[83:0];
  assign push_fault      = current_word[84];
  assign push_strb_last  = current_word[90:85];
  assign push_strb_first = current_word[96:91];
  assign push_delta      = current_word[102:97];
  assign push_entry      = current_word[104:103];
  assign push_last       = current_word[105];
  assign push_first      = current_word[106];
  assign push_dst_valid  = current_word[107];

  // A fault marker reads nothing even if its source flag is set
  assign current_read   = current_word[108] && !push_fault;
  assign push_src_valid = current_read;

  assign fifo_write = op_valid && !(fifo_empty && op_go);
  assign fifo_read  = !fifo_empty && op_go;

  // The empty flag is registered on its own because it selects the op
  // word and starts the grant decision.
  assign fifo_count_next = fifo_count + 4'(fifo_write) - 4'(fifo_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read_pointer  <= '0;
      fifo_write_pointer <= '0;
      fifo_count         <= '0;
      fifo_empty         <= 1'b1;
    end else begin
      if (fifo_write) begin
        fifo_write_pointer <= fifo_write_pointer + 1'b1;
      end
      if (fifo_read) begin
        fifo_read_pointer <= fifo_read_pointer + 1'b1;
      end
      fifo_count <= fifo_count_next;
      fifo_empty <= fifo_count_next == 4'd0;
    end
  end

  for (genvar index = 0; index < OP_CREDITS; index++) begin : g_fifo
    logic               entry_load;
    logic               entry_clk;
    logic [OP_BITS-1:0] entry_word;

    assign entry_load = fifo_write && fifo_write_pointer == 3'(index);

    xce_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= op_word;
    end

    assign fifo_word[index] = entry_word;
  end

  // ----------------------------------------------------------------------------
  // Grants
  // ----------------------------------------------------------------------------

  // Walker reads and data reads have a grant register each. A data read
  // waits in its register for a free read-tracker entry; a walker read
  // never needs one, and takes the AR buffer ahead of a waiting data read,
  // so that a walk step does not wait behind data reads. An op that reads
  // nothing does not need a grant register and enters the rotator queue
  // beside a walker grant.
  logic        walk_valid;
  logic        walk_side;
  logic [47:3] walk_addr;
  logic        walk_move;
  logic        walk_free;
  logic        walk_go_src;
  logic        walk_go_dst;
  logic        walk_load;
  logic        walk_clk;

  logic        data_valid;
  logic [47:6] data_addr;
  logic [5:0]  data_slot;
  logic        data_move;
  logic        data_free;
  logic        data_load;
  logic        data_clk;

  assign walk_move   = walk_valid && ar_space;
  assign walk_free   = !walk_valid || walk_move;
  assign walk_go_src = wreq_valid_src && walk_free;
  assign walk_go_dst = wreq_valid_dst && !wreq_valid_src && walk_free;
  assign walk_load   = walk_go_src || walk_go_dst;

  assign data_move = data_valid && ar_space && tracker_available && !walk_valid;
  assign data_free = !data_valid || data_move;
  assign op_go     = current_valid && queue_space && (!current_read || data_free);
  assign data_load = op_go && current_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (walk_free) begin
        walk_valid <= walk_load;
      end
      if (data_free) begin
        data_valid <= data_load;
      end
    end
  end

  xce_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_side <= walk_go_dst;
    walk_addr <= walk_go_src ? wreq_addr_src : wreq_addr_dst;
  end

  xce_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_slot <= queue_tail;
    data_addr <= push_src_addr;
  end

  assign wreq_ready_src = walk_go_src;
  assign wreq_ready_dst = walk_go_dst;

  assign push_valid   = op_go;
  assign ar_push      = walk_move || data_move;
  assign ar_push_walk = walk_valid;
  assign ar_push_side = walk_side;
  assign ar_push_addr = walk_valid ? walk_addr : {data_addr, 3'd0};
  assign ar_push_slot = data_slot;

  // ----------------------------------------------------------------------------
  // Credit return and status
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_credit <= 1'b0;
    end else begin
      op_credit <= op_go;
    end
  end

  assign arb_empty = fifo_empty && !walk_valid && !data_valid;

endmodule
