module hcb_csr
  import hcb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // configuration write at the grant
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [31:0]  write_data,

  // status read
  input  logic [7:0]   read_address,
  output logic [31:0]  read_data,

  // counted events
  input  logic         codeblock_done,
  input  logic         header_error,
  input  logic         frame_error,
  input  logic         prior_error,
  input  logic         prior_discard,

  output logic [31:0]  prior_timeout
);

  logic [31:0] codeblocks_done;
  logic [31:0] header_errors;
  logic [31:0] frame_errors;
  logic [31:0] prior_errors;
  logic [31:0] prior_discards;
  logic [31:0] scratch;

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_timeout <= PRIOR_TIMEOUT_RESET;
      scratch <= '0;
    end else if (write_valid) begin
      if (write_address == REG_PRIOR_TIMEOUT) begin
        prior_timeout <= write_data;
      end
      if (write_address == REG_SCRATCH) begin
        scratch <= write_data;
      end
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codeblocks_done <= '0;
      header_errors <= '0;
      frame_errors <= '0;
      prior_errors <= '0;
      prior_discards <= '0;
    end else begin
      if (codeblock_done) begin
        codeblocks_done <= codeblocks_done + 32'd1;
      end
      if (header_error) begin
        header_errors <= header_errors + 32'd1;
      end
      if (frame_error) begin
        frame_errors <= frame_errors + 32'd1;
      end
      if (prior_error) begin
        prior_errors <= prior_errors + 32'd1;
      end
      if (prior_discard) begin
        prior_discards <= prior_discards + 32'd1;
      end
    end
  end

  always_comb begin
    case (read_address)
      REG_IDENT:          read_data = IDENT_VALUE;
      REG_PRIOR_TIMEOUT:  read_data = prior_timeout;
      REG_CB_DONE:        read_data = codeblocks_done;
      REG_HEADER_ERRORS:  read_data = header_errors;
      REG_FRAME_ERRORS:   read_data = frame_errors;
      REG_PRIOR_ERRORS:   read_data = prior_errors;
      REG_PRIOR_DISCARDS: read_data = prior_discards;
      REG_SCRATCH:        read_data = scratch;
      default:            read_data = '0;
    endcase
  end

endmodule
