// Slots held between acceptance and dispatch, and the registered patch_ready
module tess_slot_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic reset_early,
  input  logic patch_valid,
  input  logic accepted,
  input  logic released,
  output logic patch_ready
);

  logic [9:0] held;
  logic [9:0] held_next;
  logic       released_q;
  logic       all_held;
  logic       last_free;
  logic       ready_next;

  // held count, one cycle behind both events
  assign held_next = held + {9'd0, accepted} - {9'd0, released_q};

  // The patch taken at the pins in this cycle is not counted yet, so the last free slot
  // is offered again only if no patch arrives now. This is the one gate on the pin path.
  assign all_held   = held_next[9];
  assign last_free  = held_next == 10'd511;
  assign ready_next = ~all_held & ~(last_free & patch_valid & patch_ready);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (held <= 10'd512);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held        <= '0;
      released_q  <= 1'b0;
      patch_ready <= 1'b0;
    end else begin
      held        <= held_next;
      released_q  <= released;
      // closed from the first edge that samples the core reset, until rst takes over
      patch_ready <= ready_next & ~reset_early;
    end
  end

endmodule
