module hcb_crossbar
  import hcb_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,

  // words of the pass from the address stage, in update order
  input  logic                                           pass_valid,
  input  logic [2:0]                                     pass_number,
  input  logic [17:0]                                    pass_words,
  input  logic [18*2-1:0]                                pass_slice,
  input  logic [18*5-1:0]                                pass_rank,
  input  logic [18*BANK_BITS-1:0]                        pass_bank,
  input  logic [18*ROW_BITS-1:0]                         pass_row,
  input  logic [18*WORD_LLRS-1:0]                        pass_mask,
  input  logic [17:0]                                    pass_plain,
  input  logic                                           pass_marker,
  input  logic [SLICES*5-1:0]                            pass_marker_rank,

  // word data from the aligner
  input  logic [18*WORD_BITS-1:0]                        pass_data,

  // some lane is full, so the next pass must wait
  output logic                                           queue_hold,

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

  localparam int WORDS = 18;
  localparam int LANES = WRITE_PORTS;
  // Below 16 banks the lane heads meet on one bank more often, so each lane takes a third entry
  // to keep the sustained rate.
  localparam int DEPTH = (BANKS_PER_SLICE < 16) ? 3 : 2;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(BANK_QUEUE_DEPTH + 1);

  logic [SLICES*BANKS_PER_SLICE-1:0] credit_return;
  logic [SLICES-1:0]                 slice_full;
  logic                              write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= slice_credit_return;
    end
  end

  assign write_enable = pass_valid & !queue_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_hold <= 1'b0;
    end else begin
      queue_hold <= |slice_full;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice

    // four lanes of DEPTH entries; entry n of the slice goes to lane n mod 4, so the oldest
    // four entries are the four lane heads, starting at lane head
    logic [COUNT_BITS-1:0]  count [LANES];
    logic                   entry_word [LANES][DEPTH];
    logic                   entry_marker [LANES][DEPTH];
    logic [BANK_BITS-1:0]   entry_bank [LANES][DEPTH];
    logic [ROW_BITS-1:0]    entry_row_n [LANES][DEPTH];
    logic [WORD_BITS-1:0]   entry_data_n [LANES][DEPTH];
    logic [WORD_LLRS-1:0]   entry_mask_n [LANES][DEPTH];
    logic                   entry_plain_n [LANES][DEPTH];
    logic [1:0]             head;
    logic [1:0]             tail;
    logic [CREDIT_BITS-1:0] credit [BANKS_PER_SLICE];

    // lane writes of this pass: rank r goes to lane tail + r
    logic [LANES-1:0]     lane_write;
    logic                 lane_word [LANES];
    logic                 lane_marker [LANES];
    logic [BANK_BITS-1:0] lane_bank [LANES];
    logic [ROW_BITS-1:0]  lane_row [LANES];
    logic [WORD_BITS-1:0] lane_data [LANES];
    logic [WORD_LLRS-1:0] lane_mask [LANES];
    logic                 lane_plain [LANES];
    logic [2:0]           writes;

    always_comb begin
      writes = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [1:0] offset;
        offset = 2'(lane) - tail;
        lane_word[lane] = 1'b0;
        lane_marker[lane] = 1'b0;
        lane_bank[lane] = '0;
        lane_row[lane] = '0;
        lane_data[lane] = '0;
        lane_mask[lane] = '0;
        lane_plain[lane] = 1'b0;
        for (int index = 0; index < WORDS; index++) begin
          logic [4:0] rank;
          rank = pass_rank[index*5 +: 5];
          if (pass_words[index] && pass_slice[index*2 +: 2] == 2'(slice) && rank[4:2] == pass_number
              && rank[1:0] == offset) begin
            lane_word[lane] = 1'b1;
            lane_bank[lane] = lane_bank[lane] | pass_bank[index*BANK_BITS +: BANK_BITS];
            lane_row[lane] = lane_row[lane] | pass_row[index*ROW_BITS +: ROW_BITS];
            lane_data[lane] = lane_data[lane] | pass_data[index*WORD_BITS +: WORD_BITS];
            lane_mask[lane] = lane_mask[lane] | pass_mask[index*WORD_LLRS +: WORD_LLRS];
            lane_plain[lane] = lane_plain[lane] | pass_plain[index];
          end
        end
        // the marker goes with the slice's last word of the codeblock, or alone in an entry of its own
        if (pass_marker && pass_marker_rank[slice*5+2 +: 3] == pass_number && pass_marker_rank[slice*5 +: 2] == offset) begin
          lane_marker[lane] = 1'b1;
        end
        lane_write[lane] = (lane_word[lane] | lane_marker[lane]) & write_enable;
        writes = writes + 3'(lane_write[lane]);
      end
    end

    logic [BANKS_PER_SLICE-1:0] credit_ok;
    logic [LANES-1:0]           send;
    logic                       send_marker;
    logic [2:0]                 sent;
    logic [BANKS_PER_SLICE-1:0] bank_sent;
    logic [BANKS_PER_SLICE-1:0] used;

    // send the oldest entries in order, each against a credit of its bank and no two to one bank;
    // every order that head can give is decided in parallel from pairwise bank checks
    logic [LANES-1:0]     head_marker;
    logic [BANK_BITS-1:0] head_bank [LANES];
    logic [LANES-1:0] head_ready;
    logic [LANES-1:0] head_word;
    logic [LANES-1:0] clash [LANES];

    always_comb begin
      for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
        credit_ok[bank] = credit[bank] != '0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        head_ready[lane] = (count[lane] != '0) & (head_marker[lane] ? &credit_ok : credit_ok[head_bank[lane]]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          clash[lane][other] = head_word[lane] & head_word[other] & (head_bank[lane] == head_bank[other]);
        end
      end
    end

    logic [LANES-1:0] order_send [LANES];

    always_comb begin
      for (int start = 0; start < LANES; start++) begin
        for (int position = 0; position < LANES; position++) begin
          logic go;
          go = 1'b1;
          for (int earlier = 0; earlier <= position; earlier++) begin
            go = go & head_ready[(start + earlier) % LANES];
            if (earlier < position) begin
              go = go & !head_marker[(start + earlier) % LANES];
              for (int later = earlier + 1; later <= position; later++) begin
                go = go & !clash[(start + earlier) % LANES][(start + later) % LANES];
              end
            end
          end
          order_send[start][(start + position) % LANES] = go;
        end
      end
    end

    assign send = order_send[head];

    always_comb begin
      send_marker = 1'b0;
      sent = '0;
      used = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        sent = sent + 3'(send[lane]);
        if (send[lane] & head_marker[lane]) begin
          send_marker = 1'b1;
        end
        if (send[lane] & head_word[lane]) begin
          used[head_bank[lane]] = 1'b1;
        end
      end
      bank_sent = send_marker ? '1 : used;
    end

    // lanes, pointers and credits
    logic [LANES-1:0] lane_full;
    logic [LANES-1:0][POINTER_BITS-1:0] lane_read;
    logic [LANES-1:0][POINTER_BITS-1:0] lane_written;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        for (int lane = 0; lane < LANES; lane++) begin
          count[lane] <= '0;
          lane_read[lane] <= '0;
          lane_written[lane] <= '0;
        end
        for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
          credit[bank] <= CREDIT_BITS'(BANK_QUEUE_DEPTH);
        end
      end else begin
        head <= head + 2'(sent);
        tail <= tail + 2'(writes);
        for (int lane = 0; lane < LANES; lane++) begin
          count[lane] <= count[lane] + COUNT_BITS'(lane_write[lane]) - COUNT_BITS'(send[lane]);
          if (send[lane]) begin
            lane_read[lane] <= (lane_read[lane] == POINTER_BITS'(DEPTH - 1)) ? '0 : lane_read[lane] + 1'b1;
          end
          if (lane_write[lane]) begin
            lane_written[lane] <= (lane_written[lane] == POINTER_BITS'(DEPTH - 1)) ? '0 : lane_written[lane] + 1'b1;
          end
        end
        for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
          if (bank_sent[bank] & !credit_return[slice*BANKS_PER_SLICE + bank]) begin
            credit[bank] <= credit[bank] - CREDIT_BITS'(1);
          end else if (!bank_sent[bank] & credit_return[slice*BANKS_PER_SLICE + bank]) begin
            credit[bank] <= credit[bank] + CREDIT_BITS'(1);
          end
        end
      end
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_full[lane] = (count[lane] + COUNT_BITS'(lane_write[lane]) - COUNT_BITS'(send[lane])) == COUNT_BITS'(DEPTH);
      end
    end

    assign slice_full[slice] = |lane_full;

    // DEPTH entries per lane with a read and a write pointer; the word fields of the entries and
    // the pins are held inverted, because the kit's flip-flops have only an inverted output, so
    // the read selects through that output and the pins need no inverter
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_write[lane]) begin
          entry_word[lane][lane_written[lane]] <= lane_word[lane];
          entry_marker[lane][lane_written[lane]] <= lane_marker[lane];
          entry_bank[lane][lane_written[lane]] <= lane_bank[lane];
          entry_row_n[lane][lane_written[lane]] <= ~lane_row[lane];
          entry_data_n[lane][lane_written[lane]] <= ~lane_data[lane];
          entry_mask_n[lane][lane_written[lane]] <= ~lane_mask[lane];
          entry_plain_n[lane][lane_written[lane]] <= ~lane_plain[lane];
        end
      end
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        head_word[lane] = entry_word[lane][lane_read[lane]];
        head_marker[lane] = entry_marker[lane][lane_read[lane]];
        head_bank[lane] = entry_bank[lane][lane_read[lane]];
      end
    end

    // slice pin registers, port k from lane k
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_write_valid[slice*WRITE_PORTS +: WRITE_PORTS] <= '0;
        slice_marker_valid[slice] <= 1'b0;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          slice_write_valid[slice*WRITE_PORTS + lane] <= send[lane] & head_word[lane];
        end
        slice_marker_valid[slice] <= send_marker;
      end
    end

    logic [BANK_BITS-1:0] pin_bank_n [LANES];
    logic [ROW_BITS-1:0]  pin_row_n [LANES];
    logic [WORD_BITS-1:0] pin_data_n [LANES];
    logic [WORD_LLRS-1:0] pin_mask_n [LANES];
    logic                 pin_plain_n [LANES];

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (send[lane] & head_word[lane]) begin
          pin_bank_n[lane] <= ~head_bank[lane];
          pin_row_n[lane] <= entry_row_n[lane][lane_read[lane]];
          pin_data_n[lane] <= entry_data_n[lane][lane_read[lane]];
          pin_mask_n[lane] <= entry_mask_n[lane][lane_read[lane]];
          pin_plain_n[lane] <= entry_plain_n[lane][lane_read[lane]];
        end
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_pin
      localparam int PORT = slice * WRITE_PORTS + lane;
      assign slice_write_bank[PORT*BANK_BITS +: BANK_BITS] = ~pin_bank_n[lane];
      assign slice_write_row[PORT*ROW_BITS +: ROW_BITS] = ~pin_row_n[lane];
      assign slice_write_data[PORT*WORD_BITS +: WORD_BITS] = ~pin_data_n[lane];
      assign slice_write_mask[PORT*WORD_LLRS +: WORD_LLRS] = ~pin_mask_n[lane];
      assign slice_write_plain[PORT] = ~pin_plain_n[lane];
    end

  end

endmodule
