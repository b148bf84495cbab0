module hcb_csr
  import hcb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // configuration write at the grant
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [31:0]  write_data,

  // value kept with a status read at its grant
  input  logic [7:0]   snapshot_address,
  output logic [31:0]  snapshot_data,

  // status answer as it is formed
  input  logic [7:0]   read_address,
  input  logic [31:0]  read_snapshot,
  output logic [31:0]  read_data,

  // counted events
  input  logic         codeblock_done,
  input  logic         header_error,
  input  logic         misframed,
  input  logic         prior_error,
  input  logic         prior_discard,
  input  logic         frame_error,

  output logic [31:0]  prior_timeout
);

  logic [31:0] codeblocks_done;
  logic [31:0] header_errors;
  logic [31:0] misframed_count;
  logic [31:0] ingress_frame_errors;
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
      misframed_count <= '0;
      ingress_frame_errors <= '0;
      prior_errors <= '0;
      prior_discards <= '0;
    end else begin
      if (codeblock_done) begin
        codeblocks_done <= codeblocks_done + 32'd1;
      end
      if (header_error) begin
        header_errors <= header_errors + 32'd1;
      end
      if (misframed) begin
        misframed_count <= misframed_count + 32'd1;
      end
      if (frame_error) begin
        ingress_frame_errors <= ingress_frame_errors + 32'd1;
      end
      if (prior_error) begin
        prior_errors <= prior_errors + 32'd1;
      end
      if (prior_discard) begin
        prior_discards <= prior_discards + 32'd1;
      end
    end
  end

  // a status read keeps the writable registers and the ingress frame errors as of its place in the stream
  always_comb begin
    case (snapshot_address)
      REG_PRIOR_TIMEOUT: snapshot_data = prior_timeout;
      REG_SCRATCH:       snapshot_data = scratch;
      default:           snapshot_data = ingress_frame_errors;
    endcase
  end

  // packets before the answer are counted as they are formed
  always_comb begin
    case (read_address)
      REG_IDENT:          read_data = IDENT_VALUE;
      REG_PRIOR_TIMEOUT:  read_data = read_snapshot;
      REG_CB_DONE:        read_data = codeblocks_done;
      REG_HEADER_ERRORS:  read_data = header_errors;
      REG_FRAME_ERRORS:   read_data = misframed_count + read_snapshot;
      REG_PRIOR_ERRORS:   read_data = prior_errors;
      REG_PRIOR_DISCARDS: read_data = prior_discards;
      REG_SCRATCH:        read_data = read_snapshot;
      default:            read_data = '0;
    endcase
  end

endmodule
