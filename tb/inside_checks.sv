// Checks inside the chip, for the bench built with INSIDE_CHECKS
//
// The checkers are bound to the kit cells that the RTL instantiates. Sign-off simulates a netlist
// as one flat module in which every standard cell has become its Liberty function, so these cells
// are not instantiated there and the checks stay out of netlist runs. The flat copy of the RTL
// that carries sign-off's mutants keeps them under the RTL's instance names.

package inside_names;

  function automatic bit path_has(input string path, input string part);
    for (int k = 0; k + part.len() <= path.len(); k++) begin
      if (path.substr(k, k + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

// Each stage of a synchronizer samples on the rising edge of its own domain's clock (specification,
// "Clocks, resets and modes", sections "Resets" and "Crossings"). A first stage on the falling edge
// leaves half a cycle for metastability to settle. Clocks reach the stages with no delay in the
// RTL, so every rising edge of a stage must coincide with a rising edge of clk, link_clk or
// spi_sclk. The edge is judged half a cycle later, once the pins' latest rises are stamped.
module synchronizer_stage_check (
  input wire CLK
);

  real edge_ns = -1.0;

  initial begin
    fll_tb.synchronizer_stages++;
  end

  always @(posedge CLK) begin
    if ($realtime > 0.0) begin
      edge_ns = $realtime;
    end
  end

  always @(negedge CLK) begin
    if (edge_ns >= 0.0 && edge_ns != fll_tb.clk_rise_ns && edge_ns != fll_tb.link_clk_rise_ns
        && edge_ns != fll_tb.spi_sclk_rise_ns) begin
      fll_tb.fail($sformatf("synchronizer stage %m clocked at %0.3f ns, which is no rising edge of clk, link_clk or spi_sclk",
                            edge_ns));
    end
    edge_ns = -1.0;
  end

endmodule

// In functional mode the core reset is released at the second rising edge of clk after rst_n
// rises, and the link reset at the second rising edge of link_clk after link_rst_n rises. In test
// mode the reset synchronizers are bypassed and rst_n resets every domain directly (interface
// specification, section "Resets"). The bypass mux of each reset_sync is found by its instance
// name, and its A1 input is the pin's reset. Functional mode is sampled in the middle of the
// cycle. Test mode is sampled on the rising edge, because the test_mode run moves rst_n on the
// falling one.
module reset_release_check (
  input wire A1,
  input wire X
);

  // 1 for the core reset, 2 for the link reset, 0 for any other mux
  int domain = 0;
  int edges = 0;
  logic reset_seen = 1'b0;

  wire sync_clock = (domain == 2 && !fll_tb.test_mode) ? fll_tb.link_clk : fll_tb.clk;

  initial begin
    if (inside_names::path_has($sformatf("%m"), "u_core_reset_sync.u_bypass")) begin
      domain = 1;
    end else if (inside_names::path_has($sformatf("%m"), "u_link_reset_sync.u_bypass")) begin
      domain = 2;
    end
    if (domain != 0) begin
      fll_tb.reset_releases++;
    end
  end

  always @(posedge sync_clock or negedge A1) begin
    if (!A1) begin
      edges = 0;
      reset_seen = 1'b1;
    end else if (edges < 2) begin
      edges++;
    end
  end

  always @(negedge sync_clock) begin
    if (domain != 0 && reset_seen && !fll_tb.test_mode && X !== (A1 === 1'b1 && edges == 2)) begin
      fll_tb.fail($sformatf("%s reset from %m is %b with the pin's reset at %b and %0d clock edges since it rose, expected the release at the second",
                            domain == 1 ? "core" : "link", X, A1, edges));
    end
  end

  always @(posedge sync_clock) begin
    if (domain != 0 && reset_seen && fll_tb.test_mode && X !== A1) begin
      fll_tb.fail($sformatf("test mode: %s reset from %m is %b, rst_n %b", domain == 1 ? "core" : "link",
                            X, A1));
    end
  end

endmodule

// A clock gate stops its unit's clock while the unit is idle (specification, "Clocks, resets and
// modes", section "Clock gating"); otherwise the gate saves no power. The bench raises chip_idle
// only where every gated unit is idle. CTRL.cg_force holds all gates open, so a run that sets it
// is not judged.
module clock_gate_check (
  input wire GCLK
);

  initial begin
    fll_tb.clock_gates++;
  end

  always @(posedge GCLK) begin
    if (fll_tb.chip_idle && !fll_tb.gates_forced) begin
      fll_tb.fail($sformatf("clock gate %m passed a clock edge while the chip is idle"));
    end
  end

endmodule

// What the loop takes from each result: the discriminator's zero-window decision (res_zero) and
// the loop's own zero register, which also holds for CTRL.loop_hold. The result is one cycle long
// and the register loads at the next edge, so both are read in the middle of the cycle. The
// reset_core run reads them for its zero window. The flat copy of the RTL has no freq_loop, so no
// probe comes up there.
module loop_zero_probe (
  input wire       clk,
  input wire       res_valid,
  input wire [7:0] res_channel,
  input wire       res_zero,
  input wire       zero
);

  logic last_valid = 1'b0;

  initial begin
    fll_tb.zero_probes++;
  end

  always @(negedge clk) begin
    if (last_valid) begin
      fll_tb.probe_zero = zero;
    end
    if (res_valid === 1'b1 && !last_valid) begin
      fll_tb.loop_results++;
      fll_tb.probe_channel = res_channel;
      fll_tb.probe_decision = res_zero;
      fll_tb.probe_ns = $realtime;
    end
    last_valid = res_valid === 1'b1;
  end

endmodule

// present only where the RTL's hierarchy stands
module rtl_marker;

  initial begin
    fll_tb.rtl_synchronizers++;
  end

endmodule

bind sg13g2_dfrbp_1 synchronizer_stage_check u_stage_check (.CLK(CLK));
bind sg13g2_mux2_2 reset_release_check u_release_check (.A1(A1), .X(X));
bind sg13g2_slgcp_1 clock_gate_check u_gate_check (.GCLK(GCLK));
bind sync_cell rtl_marker u_rtl_marker ();
bind freq_loop loop_zero_probe u_zero_probe (.clk(clk), .res_valid(res_valid),
                                             .res_channel(res_channel), .res_zero(res_zero),
                                             .zero(zero));
