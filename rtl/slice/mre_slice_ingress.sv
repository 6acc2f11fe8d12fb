// Slice ingress queue

module mre_slice_ingress
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic [SDESC_WIDTH-1:0] in_desc,
  output logic                   in_credit,

  input  logic                   pop,
  output logic                   head_valid,
  output logic [SDESC_WIDTH-1:0] head_desc
);

  logic [SDESC_WIDTH-1:0] entries [INGRESS_DEPTH];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;

  // Store arriving descriptors
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entries[write_pointer] <= in_desc;
    end
  end

  // Track occupancy and return credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, in_valid} - {2'd0, pop};
      in_credit <= pop;
    end
  end

  // Arm the checks after 16 cycles of reset, half the shortest core reset, since a power-up value says nothing
  // The spine's reset pipeline and credit returns also power up at random, so a reset of a cycle or two can reach
  // the slice before the real one, with credits still arriving from the spine's unreset state.
  logic [4:0] reset_cycles = 5'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 5'd0;
    end else if (!reset_cycles[4]) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles[4]) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the spine's credits
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(in_valid && !pop && count == 3'(INGRESS_DEPTH)));
    end
  end

  assign head_valid = count != 3'd0;
  assign head_desc = entries[read_pointer];

endmodule
