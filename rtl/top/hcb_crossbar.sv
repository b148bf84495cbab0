module hcb_crossbar
  import hcb_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,

  // word fields per slice from the address stage, two rows of four ports
  input  logic [SLICES*8-1:0]                            slot_valid,
  input  logic [SLICES*8*BANK_BITS-1:0]                  slot_bank,
  input  logic [SLICES*8*ROW_BITS-1:0]                   slot_row,
  input  logic [SLICES*8*WORD_LLRS-1:0]                  slot_mask,
  input  logic [SLICES*8-1:0]                            slot_plain,
  input  logic                                           slot_marker,

  // word data from the aligner
  input  logic [SLICES*8*WORD_BITS-1:0]                  slot_data,

  // no room for two more rows in some slice queue
  output logic                                           queue_full,

  // slice write ports
  output logic [SLICES*WRITE_PORTS-1:0]                  slice_write_valid,
  output logic [SLICES*WRITE_PORTS*BANK_BITS-1:0]        slice_write_bank,
  output logic [SLICES*WRITE_PORTS*ROW_BITS-1:0]         slice_write_row,
  output logic [SLICES*WRITE_PORTS*WORD_BITS-1:0]        slice_write_data,
  output logic [SLICES*WRITE_PORTS*WORD_LLRS-1:0]        slice_write_mask,
  output logic [SLICES*WRITE_PORTS-1:0]                  slice_write_plain,
  output logic [SLICES-1:0]                              slice_marker_valid,
  input  logic [SLICES*BANKS_PER_SLICE-1:0]              slice_credit_return
);

  localparam int QUEUE_ROWS = 4;
  localparam int POINTER_BITS = $clog2(QUEUE_ROWS);
  localparam int CREDIT_BITS = $clog2(BANK_QUEUE_DEPTH + 1);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer, input int steps);
    int sum;
    sum = int'(pointer) + steps;
    return POINTER_BITS'((sum >= QUEUE_ROWS) ? sum - QUEUE_ROWS : sum);
  endfunction

  logic [SLICES*BANKS_PER_SLICE-1:0] credit_return;
  logic [SLICES-1:0]                 slice_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= slice_credit_return;
    end
  end

  // the incoming rows must fit beside the rows already queued
  assign queue_full = |slice_full;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice

    // queue of rows, four ports each
    logic [WRITE_PORTS-1:0]  entry_valid [QUEUE_ROWS];
    logic                    entry_marker [QUEUE_ROWS];
    logic [BANK_BITS-1:0]    entry_bank [QUEUE_ROWS][WRITE_PORTS];
    logic [ROW_BITS-1:0]     entry_row [QUEUE_ROWS][WRITE_PORTS];
    logic [WORD_BITS-1:0]    entry_data [QUEUE_ROWS][WRITE_PORTS];
    logic [WORD_LLRS-1:0]    entry_mask [QUEUE_ROWS][WRITE_PORTS];
    logic                    entry_plain [QUEUE_ROWS][WRITE_PORTS];
    logic [POINTER_BITS-1:0] head;
    logic [POINTER_BITS-1:0] tail;
    logic [POINTER_BITS:0]   occupancy;
    logic [CREDIT_BITS-1:0]  credit [BANKS_PER_SLICE];

    // incoming rows
    logic [WRITE_PORTS-1:0] in_valid0;
    logic [WRITE_PORTS-1:0] in_valid1;
    logic                   write_two;
    logic                   write_one;
    logic [1:0]             writes;

    assign in_valid0 = slot_valid[slice*8 +: 4];
    assign in_valid1 = slot_valid[slice*8+4 +: 4];
    logic [1:0] needed;

    assign needed = (in_valid1 != '0) ? 2'd2 : ((in_valid0 != '0) | slot_marker) ? 2'd1 : 2'd0;
    assign slice_full[slice] = (POINTER_BITS+1)'(needed) > (POINTER_BITS+1)'(QUEUE_ROWS) - occupancy;
    assign write_two = !queue_full & (needed == 2'd2);
    assign write_one = !queue_full & (needed == 2'd1);
    assign writes = queue_full ? 2'd0 : needed;

    // sending: the head row, and free ports of the row behind it
    logic [POINTER_BITS-1:0] second;
    logic                    second_present;
    logic [BANKS_PER_SLICE-1:0] credit_ok;
    logic [WRITE_PORTS-1:0]  send_head;
    logic [WRITE_PORTS-1:0]  send_second;
    logic                    send_marker;
    logic                    head_present;
    logic                    head_empties;
    logic                    second_empties;
    logic [1:0]              pops;
    logic [BANKS_PER_SLICE-1:0] bank_sent;

    assign second = advance(head, 1);
    assign head_present = occupancy != '0;
    assign second_present = occupancy > (POINTER_BITS+1)'(1);

    always_comb begin
      for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
        credit_ok[bank] = credit[bank] != '0;
      end
    end

    always_comb begin
      logic [BANKS_PER_SLICE-1:0] head_banks;
      head_banks = '0;
      send_head = '0;
      send_second = '0;
      send_marker = 1'b0;
      if (head_present) begin
        for (int port = 0; port < WRITE_PORTS; port++) begin
          if (entry_valid[head][port]) begin
            head_banks[entry_bank[head][port]] = 1'b1;
            send_head[port] = credit_ok[entry_bank[head][port]];
          end
        end
        if (entry_marker[head]) begin
          send_marker = &credit_ok;
        end else if (second_present & !entry_marker[second]) begin
          for (int port = 0; port < WRITE_PORTS; port++) begin
            send_second[port] = entry_valid[second][port] & !entry_valid[head][port]
                                & credit_ok[entry_bank[second][port]] & !head_banks[entry_bank[second][port]];
          end
        end
      end
    end

    assign head_empties = head_present & ((entry_valid[head] & ~send_head) == '0) & (!entry_marker[head] | send_marker);
    assign second_empties = head_empties & second_present & !entry_marker[second]
                            & ((entry_valid[second] & ~send_second) == '0);
    assign pops = second_empties ? 2'd2 : head_empties ? 2'd1 : 2'd0;

    always_comb begin
      bank_sent = send_marker ? '1 : '0;
      for (int port = 0; port < WRITE_PORTS; port++) begin
        if (send_head[port]) begin
          bank_sent[entry_bank[head][port]] = 1'b1;
        end
        if (send_second[port]) begin
          bank_sent[entry_bank[second][port]] = 1'b1;
        end
      end
    end

    // queue pointers, valid bits and credits
    logic [POINTER_BITS:0] occupancy_next;

    assign occupancy_next = occupancy + (POINTER_BITS+1)'(writes) - (POINTER_BITS+1)'(pops);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        occupancy <= '0;
        for (int entry = 0; entry < QUEUE_ROWS; entry++) begin
          entry_valid[entry] <= '0;
          entry_marker[entry] <= 1'b0;
        end
        for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
          credit[bank] <= CREDIT_BITS'(BANK_QUEUE_DEPTH);
        end
      end else begin
        head <= advance(head, int'(pops));
        tail <= advance(tail, int'(writes));
        occupancy <= occupancy_next;
        if (head_present) begin
          entry_valid[head] <= entry_valid[head] & ~send_head;
          if (send_marker) begin
            entry_marker[head] <= 1'b0;
          end
        end
        if (second_present) begin
          entry_valid[second] <= entry_valid[second] & ~send_second;
        end
        if (write_two | write_one) begin
          entry_valid[tail] <= in_valid0;
          entry_marker[tail] <= write_one & slot_marker;
        end
        if (write_two) begin
          entry_valid[advance(tail, 1)] <= in_valid1;
          entry_marker[advance(tail, 1)] <= slot_marker;
        end
        for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
          credit[bank] <= credit[bank] - CREDIT_BITS'(bank_sent[bank])
                          + CREDIT_BITS'(credit_return[slice*BANKS_PER_SLICE + bank]);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int port = 0; port < WRITE_PORTS; port++) begin
        if (write_two | write_one) begin
          entry_bank[tail][port] <= slot_bank[(slice*8 + port)*BANK_BITS +: BANK_BITS];
          entry_row[tail][port] <= slot_row[(slice*8 + port)*ROW_BITS +: ROW_BITS];
          entry_data[tail][port] <= slot_data[(slice*8 + port)*WORD_BITS +: WORD_BITS];
          entry_mask[tail][port] <= slot_mask[(slice*8 + port)*WORD_LLRS +: WORD_LLRS];
          entry_plain[tail][port] <= slot_plain[slice*8 + port];
        end
        if (write_two) begin
          entry_bank[advance(tail, 1)][port] <= slot_bank[(slice*8 + 4 + port)*BANK_BITS +: BANK_BITS];
          entry_row[advance(tail, 1)][port] <= slot_row[(slice*8 + 4 + port)*ROW_BITS +: ROW_BITS];
          entry_data[advance(tail, 1)][port] <= slot_data[(slice*8 + 4 + port)*WORD_BITS +: WORD_BITS];
          entry_mask[advance(tail, 1)][port] <= slot_mask[(slice*8 + 4 + port)*WORD_LLRS +: WORD_LLRS];
          entry_plain[advance(tail, 1)][port] <= slot_plain[slice*8 + 4 + port];
        end
      end
    end

    // slice pin registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_write_valid[slice*WRITE_PORTS +: WRITE_PORTS] <= '0;
        slice_marker_valid[slice] <= 1'b0;
      end else begin
        slice_write_valid[slice*WRITE_PORTS +: WRITE_PORTS] <= send_head | send_second;
        slice_marker_valid[slice] <= send_marker;
      end
    end

    always_ff @(posedge clk) begin
      for (int port = 0; port < WRITE_PORTS; port++) begin
        int lane;
        lane = slice * WRITE_PORTS + port;
        if (send_head[port] | send_second[port]) begin
          if (send_head[port]) begin
            slice_write_bank[lane*BANK_BITS +: BANK_BITS] <= entry_bank[head][port];
            slice_write_row[lane*ROW_BITS +: ROW_BITS] <= entry_row[head][port];
            slice_write_data[lane*WORD_BITS +: WORD_BITS] <= entry_data[head][port];
            slice_write_mask[lane*WORD_LLRS +: WORD_LLRS] <= entry_mask[head][port];
            slice_write_plain[lane] <= entry_plain[head][port];
          end else begin
            slice_write_bank[lane*BANK_BITS +: BANK_BITS] <= entry_bank[second][port];
            slice_write_row[lane*ROW_BITS +: ROW_BITS] <= entry_row[second][port];
            slice_write_data[lane*WORD_BITS +: WORD_BITS] <= entry_data[second][port];
            slice_write_mask[lane*WORD_LLRS +: WORD_LLRS] <= entry_mask[second][port];
            slice_write_plain[lane] <= entry_plain[second][port];
          end
        end
      end
    end

  end

endmodule
