// Checks inside the chip, for the bench built with INSIDE_CHECKS
//
// The checkers are bound to the kit cells that the RTL instantiates. Sign-off simulates a netlist
// as one flat module in which every standard cell has become its Liberty function, so these cells
// are not instantiated there and their checks stay out of netlist runs. The memory macros remain
// instances in a netlist, and their checker comes up there too. The flat copy of the RTL that
// carries sign-off's mutants keeps the cells under the RTL's instance names.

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

// counts of the memory port checkers
package inside_counts;

  int single_port_macros = 0;
  int two_port_ports = 0;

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

// A memory port's BIST enable switches the macro between its functional and BIST pins. The macros'
// Liberty times no hold on it, and the constraints give it only a maximum delay, so it may change
// right after an edge only if the port took no access at that edge: the enable sampled at an edge
// with MEN or BIST_MEN set must equal the one sampled at the next. A rise ahead of an access is
// the setup side, which timing analysis bounds. Both wrappers tie the BIST clock to the functional
// one. A core reset drops the enable away from any edge, so the edge after it is not judged, and
// an unknown pin fails from the second edge after rst_n rises, when the core reset is released.
module bist_enable_check #(
  parameter string PORT = "A",
  parameter bit TWO_PORT = 1'b0
) (
  input wire CLK,
  input wire MEN,
  input wire BIST_EN,
  input wire BIST_MEN
);

  int edges = 0;
  logic reset_seen = 1'b0;
  logic last_known = 1'b0;
  logic last_enable = 1'b0;
  logic last_access = 1'b0;
  string last_kind = "";
  real last_ns = 0.0;

  initial begin
    if (TWO_PORT) begin
      inside_counts::two_port_ports++;
    end else begin
      inside_counts::single_port_macros++;
    end
  end

  always @(posedge CLK or negedge fll_tb.rst_n) begin
    if (!fll_tb.rst_n) begin
      edges = 0;
      reset_seen = 1'b1;
      last_known = 1'b0;
    end else if (reset_seen) begin
      if (edges < 2) begin
        edges++;
      end

      // judge the edge before
      if (last_known && last_access && BIST_EN !== last_enable) begin
        fll_tb.fail($sformatf("BIST enable of port %s at %m went from %b to %b after the %s access at %0.3f ns",
                              PORT, last_enable, BIST_EN, last_kind, last_ns));
      end

      // unknown pins
      last_known = !$isunknown({MEN, BIST_EN, BIST_MEN});
      if (!last_known && edges == 2) begin
        fll_tb.fail($sformatf("port %s at %m has MEN %b, BIST_EN %b, BIST_MEN %b after the core reset",
                              PORT, MEN, BIST_EN, BIST_MEN));
      end
      last_enable = BIST_EN;
      last_access = MEN || BIST_MEN;
      last_kind = MEN && BIST_MEN ? "functional and BIST" : MEN ? "functional" : "BIST";
      last_ns = $realtime;
    end
  end

endmodule

// Bound to the bench, because a run with no macro has no checker to count. A ring macro holds eight
// channels, and the loop's state memory adds one.
module bist_enable_census;

  int single_port_expected;

  initial begin
    #1.0;
    single_port_expected = fll_tb.NUM_CHANNELS / 8 + 1;
    if (inside_counts::single_port_macros != single_port_expected
        || inside_counts::two_port_ports != 8) begin
      fll_tb.fail($sformatf("inside checks: BIST enable checked on %0d single-port macros and %0d two-port ports, expected %0d and 8",
                            inside_counts::single_port_macros, inside_counts::two_port_ports,
                            single_port_expected));
    end else begin
      $display("inside checks: BIST enable checked on %0d single-port macros and %0d two-port ports",
               inside_counts::single_port_macros, inside_counts::two_port_ports);
    end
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
bind RM_IHPSG13_1P_256x64_c2_bm_bist bist_enable_check
  u_bist_enable_check (.CLK(A_CLK), .MEN(A_MEN), .BIST_EN(A_BIST_EN), .BIST_MEN(A_BIST_MEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist bist_enable_check #(.TWO_PORT(1'b1))
  u_bist_enable_check_a (.CLK(A_CLK), .MEN(A_MEN), .BIST_EN(A_BIST_EN), .BIST_MEN(A_BIST_MEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist bist_enable_check #(.PORT("B"), .TWO_PORT(1'b1))
  u_bist_enable_check_b (.CLK(B_CLK), .MEN(B_MEN), .BIST_EN(B_BIST_EN), .BIST_MEN(B_BIST_MEN));
bind fll_tb bist_enable_census u_bist_enable_census ();
