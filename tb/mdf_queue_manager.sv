// ============================================================================
// mdf_queue_manager.sv
// Queue-manager model of one copy link
// ============================================================================

package mdf_queue_manager_pkg;

  class queue_manager;

    int     link;
    int     errors;

    // Settings
    int     entries;
    int     drain_percent;
    int     grant_percent;
    bit     hold_grants;
    int     noise_percent;

    // Buffer state
    int     granted;
    int     occupied;
    bit     link_sampled;

    // Credit pulse for an entry freed before the link came up, in one cycle
    longint stale_pulse_cycle;

    longint cycle;

    function new(int link);
      this.link          = link;
      errors             = 0;
      entries            = 63;
      drain_percent      = 100;
      grant_percent      = 100;
      hold_grants        = 1'b0;
      noise_percent      = 0;
      granted            = 0;
      occupied           = 0;
      link_sampled       = 1'b0;
      stale_pulse_cycle  = -1;
      cycle              = 0;
    endfunction

    function void fail(string text);
      $display("ERROR: cycle %0d link %0d queue manager: %s", cycle, link, text);
      errors++;
    endfunction

    // A smaller buffer takes effect as the entries in use drain.
    function void configure(int entries, int drain_percent, int grant_percent);
      if (entries > 63)
        entries = 63;
      if (entries < 1)
        entries = 1;
      this.entries       = entries;
      this.drain_percent = drain_percent;
      this.grant_percent = grant_percent;
    endfunction

    // The queue manager's own state is lost after it shifted its chains.
    function void restart();
      granted      = 0;
      occupied     = 0;
      link_sampled = 1'b0;
    endfunction

    function int free_entries();
      return entries - granted - occupied;
    endfunction

    // One cycle, seen at the falling clock edge. Returns the credit level
    // to drive for the next rising edge.
    function bit step(longint cycle, bit copy_valid, bit copy_link_up);
      bit pulse;
      this.cycle = cycle;

      // Link state
      if (!copy_link_up) begin
        if (copy_valid)
          fail("copy while copy_link_up is low");
        granted      = 0;
        link_sampled = 1'b0;
      end

      // Copy arrival
      if (copy_valid && copy_link_up) begin
        if (granted == 0) begin
          fail("copy without a granted credit");
        end else begin
          granted--;
          occupied++;
        end
      end

      // Drain
      if (occupied > 0 && drain_percent > 0 && $urandom_range(99) < drain_percent)
        occupied--;

      // Grant, one per cycle and only after the link was seen up at an
      // earlier edge. A stale pulse in a granting cycle is the grant.
      pulse = 1'b0;
      if (link_sampled && !hold_grants && free_entries() > 0 && $urandom_range(99) < grant_percent)
        pulse = 1'b1;
      if (stale_pulse_cycle == cycle)
        pulse = 1'b1;

      // Pulses before the link was seen up grant nothing, and the slice
      // must ignore them
      if (!link_sampled && noise_percent > 0 && $urandom_range(99) < noise_percent)
        pulse = 1'b1;
      if (pulse && link_sampled && free_entries() > 0)
        granted++;

      if (copy_link_up)
        link_sampled = 1'b1;
      return pulse;
    endfunction

  endclass

endpackage
