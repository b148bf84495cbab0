module hcb_bank
  import hcb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // queue push from the write router
  input  logic                  push,
  input  logic                  push_word,
  input  logic                  push_plain,
  input  logic                  push_marker,
  input  logic [ROW_BITS-1:0]   push_row,
  input  logic [WORD_BITS-1:0]  push_data,
  input  logic [WORD_LLRS-1:0]  push_mask,

  // readout ticket, and its row two cycles later
  input  logic                  readout_ticket,
  input  logic [ROW_BITS-1:0]   readout_row,

  output logic                  entry_issue,
  output logic                  marker_issue,
  output logic [WORD_BITS-1:0]  readout_word
);

  localparam int SLOT_BITS = $clog2(BANK_QUEUE_DEPTH);
  localparam int FILL_BITS = $clog2(BANK_QUEUE_DEPTH + 1);

  typedef struct packed {
    logic                  word;
    logic                  plain;
    logic                  marker;
    logic [ROW_BITS-1:0]   row;
    logic [WORD_LLRS-1:0]  mask;
    logic [WORD_BITS-1:0]  data;
  } entry_t;

  entry_t                                push_entry;
  entry_t [BANK_QUEUE_DEPTH-1:0]         entries;
  entry_t                                head;
  logic [SLOT_BITS-1:0]                  write_slot;
  logic [SLOT_BITS-1:0]                  read_slot;
  logic [FILL_BITS-1:0]                  fill;

  logic                                  clearing;
  logic [ROW_BITS-1:0]                   clear_row;

  logic [4:0]                            readout_stage;
  logic [ROW_BITS-1:0]                   readout_read_row;
  logic [ROW_BITS-1:0]                   readout_clear_row;

  logic                                  head_reads;
  logic                                  word_blocked;
  logic                                  read_blocked;
  logic                                  issue_word;
  logic                                  update_read;

  logic                                  stage1_word;
  logic                                  stage1_clk;
  logic                                  stage1_plain;
  logic [ROW_BITS-1:0]                   stage1_row;
  logic [WORD_LLRS-1:0]                  stage1_mask;
  logic [WORD_BITS-1:0]                  stage1_data;

  logic                                  stage2_word;
  logic                                  stage2_clk;
  logic [ROW_BITS-1:0]                   stage2_row;
  logic [WORD_LLRS-1:0]                  stage2_mask;
  logic [WORD_BITS-1:0]                  stage2_data;
  logic [WORD_BITS-1:0]                  stage2_result;

  logic                                  forward;
  logic                                  old_enable;
  logic                                  old_clk;
  logic [WORD_BITS-1:0]                  old_next;
  logic [WORD_BITS-1:0]                  old_word;

  logic                                  ram_enable;
  logic                                  ram_write;
  logic [ROW_BITS-1:0]                   ram_row;
  logic [WORD_BITS-1:0]                  ram_write_data;
  logic [WORD_BITS-1:0]                  ram_read_data;

  // queue
  assign push_entry = '{
    word:   push_word,
    plain:  push_plain,
    marker: push_marker,
    row:    push_row,
    mask:   push_mask,
    data:   push_data
  };

  for (genvar slot = 0; slot < BANK_QUEUE_DEPTH; slot++) begin : g_entry
    logic   entry_enable;
    logic   entry_clk;
    entry_t entry;

    assign entry_enable = push && write_slot == SLOT_BITS'(slot);

    hcb_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign entries[slot] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_slot <= write_slot + 1'b1;
      end
      if (entry_issue) begin
        read_slot <= read_slot + 1'b1;
      end
      fill <= fill + FILL_BITS'(push) - FILL_BITS'(entry_issue);
    end
  end

  // issue
  // An update that reads needs the port now and two edges later, a plain
  // write only two edges later. Readout tokens are seen two cycles ahead,
  // so no write is ever scheduled into a readout slot. A plain write also
  // waits out a readout read, because both load the old word at the next edge.
  assign head = entries[read_slot];
  assign head_reads = head.word && !head.plain;
  assign word_blocked = readout_stage[0] || readout_stage[1] || readout_stage[2];
  assign read_blocked = readout_stage[3] || stage2_word;
  assign entry_issue = fill != '0 && !clearing && !(head.word && word_blocked) && !(head_reads && read_blocked);
  assign marker_issue = entry_issue && head.marker;
  assign issue_word = entry_issue && head.word;
  assign update_read = entry_issue && head_reads;

  // stage 1, old word being read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_word <= 1'b0;
    end else begin
      stage1_word <= issue_word;
    end
  end

  hcb_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (issue_word),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_plain <= head.plain;
    stage1_row <= head.row;
    stage1_mask <= head.mask;
    stage1_data <= head.data;
  end

  // stage 2, add and write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_word <= 1'b0;
    end else begin
      stage2_word <= stage1_word;
    end
  end

  hcb_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_word),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_row <= stage1_row;
    stage2_mask <= stage1_mask;
    stage2_data <= stage1_data;
  end

  always_comb begin
    for (int lane = 0; lane < WORD_LLRS; lane++) begin
      if (stage2_mask[lane]) begin
        stage2_result[lane*LLR_BITS +: LLR_BITS] = saturate_add(old_word[lane*LLR_BITS +: LLR_BITS], stage2_data[lane*LLR_BITS +: LLR_BITS]);
      end else begin
        stage2_result[lane*LLR_BITS +: LLR_BITS] = old_word[lane*LLR_BITS +: LLR_BITS];
      end
    end
  end

  // old word, for updates and readout
  // The read of an update in stage 1 missed the write that stage 2 makes at
  // this edge, so a match takes that result instead of the RAM output. A
  // plain write starts from zero.
  assign forward = stage2_word && stage2_row == stage1_row;
  assign old_enable = stage1_word || readout_stage[3];

  always_comb begin
    if (stage1_word && stage1_plain) begin
      old_next = '0;
    end else if (stage1_word && forward) begin
      old_next = stage2_result;
    end else begin
      old_next = ram_read_data;
    end
  end

  hcb_clock_gate u_old_gate (
    .clk       (clk),
    .enable    (old_enable),
    .scan_en   (scan_en),
    .gated_clk (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_word <= old_next;
  end

  // readout token
  // Stage 0 is the ticket. The read is sampled at the end of stage 2, the
  // clear at the end of stage 3, and stage 4 holds the word for the drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_stage <= '0;
    end else begin
      readout_stage <= {readout_stage[3:0], readout_ticket};
    end
  end

  always_ff @(posedge clk) begin
    readout_read_row <= readout_row;
    readout_clear_row <= readout_read_row;
  end

  assign readout_word = old_word & {WORD_BITS{readout_stage[4]}};

  // clear after reset
  // Row 0 is written while reset is held and the count restarts at row 1,
  // so the last row is written 256 cycles after reset rises at the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= ROW_BITS'(1);
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1) begin
        clearing <= 1'b0;
      end
    end
  end

  // ram port, at most one user per edge
  assign ram_enable = clearing || readout_stage[2] || readout_stage[3] || stage2_word || update_read;
  assign ram_write = clearing || readout_stage[3] || stage2_word;
  assign ram_row = ({ROW_BITS{clearing && rst_n}} & clear_row)
                 | ({ROW_BITS{readout_stage[2]}} & readout_read_row)
                 | ({ROW_BITS{readout_stage[3]}} & readout_clear_row)
                 | ({ROW_BITS{stage2_word}} & stage2_row)
                 | ({ROW_BITS{update_read}} & head.row);
  assign ram_write_data = {WORD_BITS{stage2_word}} & stage2_result;

  hcb_bank_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .row        (ram_row),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

endmodule
