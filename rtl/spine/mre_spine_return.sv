// Spine return buffers

module mre_spine_return
  import mre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            slice_valid,
  input  logic [COPY_WIDTH-1:0] slice_desc [4],
  output logic [3:0]            slice_credit,

  input  logic [3:0]            pop,
  output logic [3:0]            available,
  output logic [3:0]            available_sure,
  output logic [COPY_WIDTH-1:0] head [4]
);

  for (genvar s = 0; s < 4; s++) begin : g_buffer
    // Keep the entries in one packed vector. As an unpacked array written on four gated clocks they
    // read as a memory with four write clocks, which the sign-off's mutant proof cannot map to flops.
    logic [RETURN_DEPTH-1:0][COPY_WIDTH-1:0] entry;
    logic [1:0]            write_pointer;
    logic [1:0]            read_pointer;
    logic [2:0]            count;
    logic [2:0]            count_next;
    logic                  available_q;
    logic                  credit_q;

    // E8 return register, one entry for each credit
    for (genvar k = 0; k < RETURN_DEPTH; k++) begin : g_entry
      logic entry_load;
      logic entry_clk;

      assign entry_load = slice_valid[s] && write_pointer == 2'(k);

      mre_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[k] <= slice_desc[s];
      end
    end

    assign count_next = count + {2'd0, slice_valid[s]} - {2'd0, pop[s]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        count <= 3'd0;
        available_q <= 1'b0;
        credit_q <= 1'b0;
      end else begin
        if (slice_valid[s]) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (pop[s]) begin
          read_pointer <= read_pointer + 2'd1;
        end
        count <= count_next;
        available_q <= count_next != 3'd0;
        credit_q <= pop[s];
      end
    end

    assign available[s] = available_q;

    // Report a slice that stays loaded at the next edge, whatever this edge pops
    assign available_sure[s] = slice_valid[s] || count[2] || count[1];

    assign head[s] = entry[read_pointer];
    assign slice_credit[s] = credit_q;
  end

endmodule
