// Counts the injection turns that the phase-track rings' write interlock holds in the backward
// recursion, for scripts/check_interlock.sh. A turn is held when a backward slot has a word
// ready to inject in its own phase and its ring's write permission is low. The monitor is a
// second top beside carrier_recovery_tb and reads the design by hierarchical reference; it is
// no part of the sign-off bench.
module interlock_monitor;
  integer held0 = 0;
  integer held1 = 0;
  integer turns0 = 0;
  integer turns1 = 0;

  always @(posedge carrier_recovery_tb.dut.clk_core) begin
    if (carrier_recovery_tb.dut.u_engines.u_backward.u_read.inject_phase == 2'd0
        && carrier_recovery_tb.dut.u_engines.u_backward.u_read.slot[0].active
        && carrier_recovery_tb.dut.u_engines.u_backward.u_read.slot[0].inject_left != 11'd0
        && carrier_recovery_tb.dut.u_engines.u_backward.u_read.slot[0].full[carrier_recovery_tb.dut.u_engines.u_backward.u_read.slot[0].inject_select]) begin
      turns0 = turns0 + 1;
      if (!carrier_recovery_tb.dut.u_engines.u_backward.u_read.allow[0])
        held0 = held0 + 1;
    end
    if (carrier_recovery_tb.dut.u_engines.u_backward.u_read.inject_phase == 2'd1
        && carrier_recovery_tb.dut.u_engines.u_backward.u_read.slot[1].active
        && carrier_recovery_tb.dut.u_engines.u_backward.u_read.slot[1].inject_left != 11'd0
        && carrier_recovery_tb.dut.u_engines.u_backward.u_read.slot[1].full[carrier_recovery_tb.dut.u_engines.u_backward.u_read.slot[1].inject_select]) begin
      turns1 = turns1 + 1;
      if (!carrier_recovery_tb.dut.u_engines.u_backward.u_read.allow[1])
        held1 = held1 + 1;
    end
  end

  final $display("interlock: ring 0 held %0d of %0d ready injection turns, ring 1 held %0d of %0d",
                 held0, turns0, held1, turns1);
endmodule
