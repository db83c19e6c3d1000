// Tops of the formal runs in mutants.sby. The slot windows follow the
// schedule in bme_ctrl and the stage tags of the pairing, refinement and
// cost units.

// Two blocks in flight are at least BLOCK_INTERVAL slots apart
module slots_apart #(
  parameter int SPACING = 48
) (
  input  logic [11:0] slot,
  output logic        apart
);

  logic [6:0] first;
  logic [6:0] second;

  assign first = {1'b0, slot[5:0]};
  assign second = {1'b0, slot[11:6]};
  assign apart = (first == 7'd0) || (second == 7'd0) || (first >= second + 7'(SPACING)) || (second >= first + 7'(SPACING));

endmodule

// Either block is between two slots
module slot_window #(
  parameter int FIRST = 0,
  parameter int LAST = 0
) (
  input  logic [11:0] slot,
  output logic        inside
);

  assign inside = ((slot[5:0] >= 6'(FIRST)) && (slot[5:0] <= 6'(LAST))) || ((slot[11:6] >= 6'(FIRST)) && (slot[11:6] <= 6'(LAST)));

endmodule

module schedule_proof (
  input logic clk
);

  logic [11:0] slot;
  logic        apart;

  bme u_design (
    .clk          (clk),
    .\u_ctrl.slot (slot)
  );

  slots_apart u_apart (
    .slot  (slot),
    .apart (apart)
  );

  always @* begin
    assert (apart);
  end

endmodule

// A pixel write in a block's gap (slots 17 to 21) never meets a result load,
// and the other slot counter is idle then. So the one window_change register
// is set for a single block and is never set and cleared at one edge.
module flag_proof (
  input logic clk
);

  logic [11:0] slot;
  logic        window_write;
  logic        result_load;
  logic        other_idle;

  bme u_design (
    .clk                  (clk),
    .\u_ctrl.slot         (slot),
    .\u_ctrl.window_write (window_write),
    .\u_ctrl.result_load  (result_load)
  );

  assign other_idle = (slot[5:0] == 6'd0) || (slot[11:6] == 6'd0);

  always @* begin
    if (window_write) begin
      assert (!result_load);
      assert (other_idle);
    end
  end

endmodule

// The mutant's phase winner equals the design's from the slot after phase
// A's first row merge to the result at slot 59. Between merges the held row
// minimum never beats the winner, so the mutant's extra compares load nothing.
module row_best_valid_proof (
  input logic clk
);

  logic [11:0] slot;
  logic        apart;
  logic [15:0] row_best_cost;
  logic [15:0] best_cost;
  logic [11:0] best_vector_cost;
  logic [2:0]  best_column;
  logic [1:0]  best_row;
  logic [15:0] mutant_best_cost;
  logic [11:0] mutant_best_vector_cost;
  logic [2:0]  mutant_best_column;
  logic [1:0]  mutant_best_row;
  logic        merged;
  logic        held_a;
  logic        held_b;

  miter u_miter (
    .clk                                  (clk),
    .\u_ctrl.slot                         (slot),
    .\u_cost.row_best_cost                (row_best_cost),
    .\u_cost.best_cost_gold               (best_cost),
    .\u_cost.best_vector_cost_gold        (best_vector_cost),
    .\u_cost.best_column_gold             (best_column),
    .\u_cost.best_row_gold                (best_row),
    .\u_cost.best_cost_mutant_gate        (mutant_best_cost),
    .\u_cost.best_vector_cost_mutant_gate (mutant_best_vector_cost),
    .\u_cost.best_column_mutant_gate      (mutant_best_column),
    .\u_cost.best_row_mutant_gate         (mutant_best_row)
  );

  slots_apart u_apart (
    .slot  (slot),
    .apart (apart)
  );

  slot_window #(.FIRST(37), .LAST(59)) u_merged (
    .slot   (slot),
    .inside (merged)
  );

  slot_window #(.FIRST(39), .LAST(51)) u_held_a (
    .slot   (slot),
    .inside (held_a)
  );

  slot_window #(.FIRST(55), .LAST(59)) u_held_b (
    .slot   (slot),
    .inside (held_b)
  );

  always @* begin
    assume (apart);
    if (merged) begin
      assert (mutant_best_cost == best_cost);
      assert (mutant_best_vector_cost == best_vector_cost);
      assert (mutant_best_column == best_column);
      assert (mutant_best_row == best_row);
    end
    if (held_a || held_b) begin
      assert (!(row_best_cost < best_cost));
    end
  end

endmodule

// The mutant's pairing decision equals the design's from slot 22, when the
// cost and refinement units first read it, to the end of the block. Its
// margins and slot 0 SADs agree once the first row of candidate slot 1 is in.
module difference_slot_proof (
  input logic clk
);

  logic [11:0]      slot;
  logic             apart;
  logic [1:0]       best_slot;
  logic [13:0]      best_x;
  logic [11:0]      best_y;
  logic [7:0]       shift;
  logic [14:0]      margin_0;
  logic [14:0]      margin_1;
  logic [13:0]      slot0_sad_0;
  logic [13:0]      slot0_sad_1;
  logic [1:0]       mutant_best_slot;
  logic [13:0]      mutant_best_x;
  logic [11:0]      mutant_best_y;
  logic [7:0]       mutant_shift;
  logic [14:0]      mutant_margin_0;
  logic [14:0]      mutant_margin_1;
  logic [13:0]      mutant_slot0_sad_0;
  logic [13:0]      mutant_slot0_sad_1;
  logic             slot_1_rows;
  logic             decided;
  logic             shifted;

  miter u_miter (
    .clk                                          (clk),
    .\u_ctrl.slot                                 (slot),
    .\u_pair.best_slot_gold                       (best_slot),
    .\u_pair.best_x_gold                          (best_x),
    .\u_pair.best_y_gold                          (best_y),
    .\u_refine.g_align[0].shift_gold              (shift[3:0]),
    .\u_refine.g_align[1].shift_gold              (shift[7:4]),
    .\u_pair.g_decide[0].margin_gold              (margin_0),
    .\u_pair.g_decide[1].margin_gold              (margin_1),
    .\u_pair.g_decide[0].slot0_sad_gold           (slot0_sad_0),
    .\u_pair.g_decide[1].slot0_sad_gold           (slot0_sad_1),
    .\u_pair.best_slot_mutant_gate                (mutant_best_slot),
    .\u_pair.best_x_mutant_gate                   (mutant_best_x),
    .\u_pair.best_y_mutant_gate                   (mutant_best_y),
    .\u_refine.g_align[0].shift_mutant_gate       (mutant_shift[3:0]),
    .\u_refine.g_align[1].shift_mutant_gate       (mutant_shift[7:4]),
    .\u_pair.g_decide[0].margin_mutant_gate       (mutant_margin_0),
    .\u_pair.g_decide[1].margin_mutant_gate       (mutant_margin_1),
    .\u_pair.g_decide[0].slot0_sad_mutant_gate    (mutant_slot0_sad_0),
    .\u_pair.g_decide[1].slot0_sad_mutant_gate    (mutant_slot0_sad_1)
  );

  slots_apart u_apart (
    .slot  (slot),
    .apart (apart)
  );

  slot_window #(.FIRST(15), .LAST(21)) u_slot_1_rows (
    .slot   (slot),
    .inside (slot_1_rows)
  );

  slot_window #(.FIRST(22), .LAST(59)) u_decided (
    .slot   (slot),
    .inside (decided)
  );

  slot_window #(.FIRST(23), .LAST(59)) u_shifted (
    .slot   (slot),
    .inside (shifted)
  );

  always @* begin
    assume (apart);
    if (slot_1_rows) begin
      assert (mutant_margin_0 == margin_0);
      assert (mutant_margin_1 == margin_1);
      assert (mutant_slot0_sad_0 == slot0_sad_0);
      assert (mutant_slot0_sad_1 == slot0_sad_1);
    end
    if (decided) begin
      assert (mutant_best_slot == best_slot);
      assert (mutant_best_x == best_x);
      assert (mutant_best_y == best_y);
    end
    if (shifted) begin
      assert (mutant_shift == shift);
    end
  end

endmodule
