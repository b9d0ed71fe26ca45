// Command and status crossing between clk_fab and clk_core.
module cdc_bridge (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_fab,
  input  logic fab_request,
  input  logic fab_abort,
  output logic core_request,
  output logic core_abort,
  input  logic core_busy,
  input  logic core_alive,
  input  logic core_bist_active,
  output logic fab_core_busy,
  output logic fab_core_alive,
  output logic fab_bist_active
);

  // INTO CLK_CORE
  // The request crosses without reset, so that the core sees its true level after a core reset.
  sync_bit_noreset u_request_sync (
    .clk(clk_core),
    .d(fab_request),
    .q(core_request)
  );

  sync_bit u_abort_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(fab_abort),
    .q(core_abort)
  );

  // INTO CLK_FAB
  // No reset here, so that the core's levels survive a reset of clk_fab alone.
  sync_bit_noreset u_busy_sync (
    .clk(clk_fab),
    .d(core_busy),
    .q(fab_core_busy)
  );

  sync_bit_noreset u_alive_sync (
    .clk(clk_fab),
    .d(core_alive),
    .q(fab_core_alive)
  );

  sync_bit_noreset u_bist_sync (
    .clk(clk_fab),
    .d(core_bist_active),
    .q(fab_bist_active)
  );

endmodule
