// ============================================================================
// vep_halo.sv
// Halo link registers and edge selection
// ============================================================================

module vep_halo (
  input  logic        clk,
  input  logic [1:0]  row,
  input  logic [1:0]  x,
  input  logic [23:0] own_value,

  input  logic [23:0] north_own_in,
  input  logic [23:0] south_own_in,
  input  logic [23:0] east_own_in,
  input  logic [23:0] west_own_in,
  input  logic [23:0] north_fwd_in,
  input  logic [23:0] south_fwd_in,
  input  logic [23:0] east_fwd_in,
  input  logic [23:0] west_fwd_in,
  output logic [23:0] north_own_out,
  output logic [23:0] south_own_out,
  output logic [23:0] east_own_out,
  output logic [23:0] west_own_out,
  output logic [23:0] north_fwd_out,
  output logic [23:0] south_fwd_out,
  output logic [23:0] east_fwd_out,
  output logic [23:0] west_fwd_out,

  output logic [23:0] previous,
  output logic [23:0] next,
  output logic [23:0] previous2,
  output logic [23:0] next2
);

  // ---------------------------------------------------------------------------
  // Edges facing the neighbour columns
  // ---------------------------------------------------------------------------

  logic odd_row;
  logic first_x;
  logic last_x;

  assign odd_row = row[0];
  assign first_x = (x == 2'd0);
  assign last_x  = (x == 2'd3);

  logic [23:0] previous_own;
  logic [23:0] next_own;
  logic [23:0] previous_forward;
  logic [23:0] next_forward;

  always_comb begin
    if (!odd_row) begin
      previous_own     = first_x ? south_own_in : west_own_in;
      previous_forward = first_x ? south_fwd_in : west_fwd_in;
      next_own         = last_x ? north_own_in : east_own_in;
      next_forward     = last_x ? north_fwd_in : east_fwd_in;
    end else begin
      previous_own     = last_x ? south_own_in : east_own_in;
      previous_forward = last_x ? south_fwd_in : east_fwd_in;
      next_own         = first_x ? north_own_in : west_own_in;
      next_forward     = first_x ? north_fwd_in : west_fwd_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture registers
  // ---------------------------------------------------------------------------

  // Registers whose outputs leave the unit hold the complement: the kit's
  // flops have an inverted output only, so the true value needs no inverter.
  logic [23:0] previous_n_q;
  logic [23:0] next_n_q;
  logic [23:0] previous2_n_q;
  logic [23:0] next2_n_q;

  always_ff @(posedge clk) begin
    previous_n_q  <= ~previous_own;
    next_n_q      <= ~next_own;
    previous2_n_q <= ~previous_forward;
    next2_n_q     <= ~next_forward;
  end

  assign previous  = ~previous_n_q;
  assign next      = ~next_n_q;
  assign previous2 = ~previous2_n_q;
  assign next2     = ~next2_n_q;

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  logic [23:0] own_q;
  logic [23:0] east_forward_n_q;
  logic [23:0] west_forward_n_q;

  // East faces the next column in even rows, the previous one in odd rows,
  // and west the other way round.
  always_ff @(posedge clk) begin
    own_q            <= own_value;
    east_forward_n_q <= ~(odd_row ? next_own : previous_own);
    west_forward_n_q <= ~(odd_row ? previous_own : next_own);
  end

  // Both neighbours take the same own value, so one register serves every
  // edge; synthesis would merge per-edge copies in any case.
  assign north_own_out = own_q;
  assign south_own_out = own_q;
  assign east_own_out  = own_q;
  assign west_own_out  = own_q;

  // North only ever faces the next column and south the previous one
  assign north_fwd_out = previous;
  assign south_fwd_out = next;
  assign east_fwd_out  = ~east_forward_n_q;
  assign west_fwd_out  = ~west_forward_n_q;

endmodule
