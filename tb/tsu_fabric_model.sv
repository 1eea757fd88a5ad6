// ============================================================================
// tsu_fabric_model.sv : fabric write port and credit model for the testbench
// ============================================================================
module tsu_fabric_model
  import tsu_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic fab_valid,
  output logic fab_credit
);
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Knobs
  // ==========================================================================
  int  initial_credits = 64;
  int  initial_delay   = 0;
  bit  auto_return     = 1'b1;
  bit  stop            = 1'b0;
  int  withhold_pct    = 0;
  bit  junk_in_reset   = 1'b0;
  int  return_delay    = 1;
  real drive_delay_ns  = 0.05;

  // ==========================================================================
  // State
  // ==========================================================================
  // held counts the credits that the unit holds by the interface's rule: a
  // pulse counted in cycle t can be used from cycle t+4.
  int     release_cycle;
  int     initial_given;
  int     owed;
  int     returns_waiting [$];
  int     held;
  int     usable;
  bit     pulse_ring [8];
  longint counted_pulses;
  longint ignored_pulses;
  longint transfers;
  longint first_initial_cycle;
  longint reset_low_cycle;
  bit     reset_entry_pulse;
  bit     was_low;
  logic   credit_next;
  int     held_history [1024];

  initial begin
    release_cycle       = -1;
    initial_given       = 0;
    owed                = 0;
    held                = 0;
    usable              = 0;
    counted_pulses      = 0;
    ignored_pulses      = 0;
    transfers           = 0;
    first_initial_cycle = -1;
    reset_low_cycle     = -1;
    reset_entry_pulse   = 1'b0;
    was_low             = 1'b0;
    credit_next         = 1'b0;
    fab_credit          = 1'b0;
    for (int i = 0; i < 8; i++) pulse_ring[i] = 1'b0;
    for (int i = 0; i < 1024; i++) held_history[i] = 0;
  end

  // Largest count held over a span of cycles
  function automatic int held_max(longint first, longint last);
    int most;
    most = 0;
    for (longint c = first; c <= last; c++) begin
      if (held_history[c % 1024] > most) most = held_history[c % 1024];
    end
    return most;
  endfunction

  function automatic void give(int count);
    owed += count;
  endfunction

  // Credits that the fabric has yet to send back
  function automatic int outstanding();
    return owed + returns_waiting.size() + (initial_credits - initial_given);
  endfunction

  always @(negedge clk) begin
    bit pulse;

    // Reset of both ends of the link
    if (!rst_n) begin
      // The pulse of the cycle in which rst_n falls is ignored here, but the
      // unit only sees the reset two cycles later and may still count it.
      if (!was_low) begin
        reset_low_cycle   = cycle;
        reset_entry_pulse = (fab_credit === 1'b1 && release_cycle >= 7);
      end
      was_low       = 1'b1;
      release_cycle = -1;
    end else if (was_low) begin
      was_low       = 1'b0;
      release_cycle = 0;
    end else if (release_cycle >= 0) begin
      release_cycle++;
    end

    // The unit clears its count from the third cycle of reset on
    if (reset_low_cycle >= 0 && cycle == reset_low_cycle + 3) begin
      held   = 0;
      usable = 0;
      for (int i = 0; i < 8; i++) pulse_ring[i] = 1'b0;
      initial_given = 0;
      owed          = 0;
      returns_waiting.delete();
      first_initial_cycle = -1;
    end

    // Credit this cycle, usable four cycles on
    pulse = fab_credit;
    if (pulse) begin
      if (rst_n && release_cycle >= 8) begin
        counted_pulses++;
        held++;
        if (held > 255) fail($sformatf("fabric model holds %0d credits at the unit, above 255", held));
      end else begin
        ignored_pulses++;
        pulse = 1'b0;
      end
    end
    if (pulse_ring[(cycle + 4) % 8]) usable++;
    pulse_ring[(cycle + 4) % 8] = 1'b0;
    pulse_ring[cycle % 8] = pulse;

    // Transfers within credits, judged once reset has acted
    if (fab_valid === 1'b1 && reset_low_cycle >= 0 && cycle >= reset_low_cycle + 3) begin
      transfers++;
      if (usable < 1) begin
        fail($sformatf("fab_valid with no usable credit (held %0d, usable %0d, counted pulses %0d, transfers %0d)",
                       held, usable, counted_pulses, transfers));
      end else begin
        usable--;
      end
      held--;
      if (auto_return) returns_waiting.push_back(return_delay);
    end

    held_history[cycle % 1024] = held;

    // Returned lines become credits after the return delay
    for (int i = 0; i < returns_waiting.size(); i++) begin
      if (returns_waiting[i] > 0) returns_waiting[i]--;
    end
    while (returns_waiting.size() > 0 && returns_waiting[0] == 0) begin
      void'(returns_waiting.pop_front());
      owed++;
    end

    // Next cycle's pulse
    credit_next = 1'b0;
    if (!rst_n || release_cycle < 7) begin
      if (junk_in_reset) credit_next = ($urandom_range(3, 0) == 0);
    end else if (release_cycle == 7 + initial_delay && initial_credits > 0) begin
      // The first initial credit comes in exactly release cycle 8, or
      // initial_delay cycles later
      credit_next         = 1'b1;
      initial_given       = 1;
      first_initial_cycle = cycle + 1;
    end else if (release_cycle >= 7 + initial_delay) begin
      if (!stop && !(withhold_pct > 0 && $urandom_range(99, 0) < withhold_pct)) begin
        if (initial_given < initial_credits) begin
          credit_next = 1'b1;
          initial_given++;
        end else if (owed > 0) begin
          credit_next = 1'b1;
          owed--;
        end
      end
    end
  end

  always @(posedge clk) begin
    #(drive_delay_ns);
    fab_credit = credit_next;
  end

endmodule
