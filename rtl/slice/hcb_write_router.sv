module hcb_write_router
  import hcb_pkg::*;
(
  input  logic [WRITE_PORTS-1:0]                     port_valid,
  input  logic [WRITE_PORTS*BANK_BITS-1:0]           port_bank,
  input  logic [WRITE_PORTS*ROW_BITS-1:0]            port_row,
  input  logic [WRITE_PORTS*WORD_BITS-1:0]           port_data,
  input  logic [WRITE_PORTS*WORD_LLRS-1:0]           port_mask,
  input  logic [WRITE_PORTS-1:0]                     port_plain,
  input  logic                                       marker,

  output logic [BANKS_PER_SLICE-1:0]                 push,
  output logic [BANKS_PER_SLICE-1:0]                 push_word,
  output logic [BANKS_PER_SLICE-1:0]                 push_plain,
  output logic [BANKS_PER_SLICE-1:0]                 push_marker,
  output logic [BANKS_PER_SLICE-1:0][ROW_BITS-1:0]   push_row,
  output logic [BANKS_PER_SLICE-1:0][WORD_BITS-1:0]  push_data,
  output logic [BANKS_PER_SLICE-1:0][WORD_LLRS-1:0]  push_mask
);

  logic [BANKS_PER_SLICE-1:0][WRITE_PORTS-1:0] hit;

  // port select per bank
  always_comb begin
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      for (int port = 0; port < WRITE_PORTS; port++) begin
        hit[bank][port] = port_valid[port] && port_bank[port*BANK_BITS +: BANK_BITS] == BANK_BITS'(bank);
      end
    end
  end

  // the ports of one cycle name different banks, so the select is an and-or
  always_comb begin
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      push_word[bank] = |hit[bank];
      push_plain[bank] = |(hit[bank] & port_plain);
      push_marker[bank] = marker;
      push[bank] = push_word[bank] || marker;
      push_row[bank] = '0;
      push_data[bank] = '0;
      push_mask[bank] = '0;
      for (int port = 0; port < WRITE_PORTS; port++) begin
        push_row[bank] = push_row[bank] | ({ROW_BITS{hit[bank][port]}} & port_row[port*ROW_BITS +: ROW_BITS]);
        push_data[bank] = push_data[bank] | ({WORD_BITS{hit[bank][port]}} & port_data[port*WORD_BITS +: WORD_BITS]);
        push_mask[bank] = push_mask[bank] | ({WORD_LLRS{hit[bank][port]}} & port_mask[port*WORD_LLRS +: WORD_LLRS]);
      end
    end
  end

endmodule
