// Settings crossing testbench

`timescale 1ps/1ps

module tb_settings_sync;

  `include "tb_checks.svh"

  localparam int WIDTH = 32;
  localparam logic [WIDTH-1:0] DEFAULT = 32'h000A_5A5A;

  // Clocks and resets
  int   src_base = 8000;
  int   dst_base = 8000;
  logic dst_run = 1'b1;
  logic src_clk;
  logic dst_clk;
  logic src_rst = 1'b1;
  logic dst_rst = 1'b1;

  drift_clock #(.ID(3), .LANE(0)) u_src_clock (.run(1'b1), .base_ps(src_base), .clk(src_clk));
  drift_clock #(.ID(4), .LANE(1)) u_dst_clock (.run(dst_run), .base_ps(dst_base), .clk(dst_clk));

  // Device under test
  logic [WIDTH-1:0] src_settings = DEFAULT;
  logic             dst_idle = 1'b1;
  logic [WIDTH-1:0] dst_settings;
  logic             dst_loaded;
  logic             dst_updated;

  settings_sync #(.WIDTH(WIDTH)) dut (
    .src_clk, .src_rst, .src_settings,
    .dst_clk, .dst_rst, .dst_idle, .dst_settings, .dst_loaded, .dst_updated
  );

  // Source write log
  logic [WIDTH-1:0] written[$];
  longint           written_at[$];
  int               serial = 0;

  // Match an update to the first write of its value at or after the write
  // last taken, because a value written again (a return to an earlier
  // setting) must not hide the write that was really taken. Return the
  // latest earlier write of the value where there is none.
  function automatic int find_write(logic [WIDTH-1:0] value, int from);
    for (int i = from < 0 ? 0 : from; i < written.size(); i++) if (written[i] == value) return i;
    for (int i = (from < written.size() ? from : written.size()) - 1; i >= 0; i--) if (written[i] == value) return i;
    return -1;
  endfunction

  function automatic void host_write(logic [WIDTH-1:0] value);
    src_settings = value;
    written.push_back(value);
    written_at.push_back($time);
  endfunction

  // Count the writes in the upper bits, as the generation does
  function automatic logic [WIDTH-1:0] new_value();
    serial++;
    return {serial[11:0], 20'(rnd())};
  endfunction

  // Random host writes
  bit host_random = 1'b0;

  always @(negedge src_clk) begin
    if (host_random && rnd_range(1, 100) <= 4) host_write(new_value());
  end

  // Random destination activity in stretches
  bit idle_random = 1'b0;
  int idle_stretch = 0;

  always @(negedge dst_clk) begin
    if (idle_random) begin
      if (idle_stretch == 0) begin
        dst_idle     = ~dst_idle;
        idle_stretch = dst_idle ? rnd_range(1, 30) : rnd_range(1, 120);
      end else idle_stretch--;
    end
  end

  // Check that the held word is settled whenever the destination samples it
  longint held_changed_at = 0;
  bit     idle_at_edge;

  logic [$bits({dut.held_number, dut.held})-1:0] held_copy = '0;

  // Note each change of the held word or its number just after the source
  // edge that made it. A transfer is pending from the request toggle until
  // the destination acknowledges it, and the held word must not change then.
  bit pending_at_edge;

  always @(posedge src_clk) begin
    pending_at_edge = dut.req_level != dut.ack_level || dut.dst_pending;
    #1;
    if ({dut.held_number, dut.held} !== held_copy) begin
      if (pending_at_edge)
        error("pending", $sformatf("held word changed from %h to %h while a transfer was pending",
                                   held_copy, {dut.held_number, dut.held}));
      held_copy       = {dut.held_number, dut.held};
      held_changed_at = $time - 1;
    end
  end

  always @(posedge dst_clk) begin
    idle_at_edge = dst_idle;
    if (!dst_rst && (dut.dst_take || (dut.dst_pending && !dut.dst_compared)) &&
        $time - held_changed_at < longint'(u_dst_clock.period_ps))
      error("stable", $sformatf("held word sampled %0d ps after it changed, destination period %0d ps",
                                $time - held_changed_at, u_dst_clock.period_ps));
  end

  // Check every update and every reload
  int  last_index = -1;
  int  reload_floor = -1;
  bit  loaded_before = 1'b0;
  int  updates = 0;

  always @(negedge dst_clk) begin
    if (!dst_rst) begin
      bit reload;
      reload = dst_loaded && !loaded_before;
      if (dst_updated) begin
        logic [WIDTH-1:0] value;
        int index;
        updates++;
        value = dst_settings;
        if (corrupt && updates == 20) value[7] = ~value[7];
        index = find_write(value, last_index);
        if (index < 0)
          error("values", $sformatf("dst_updated with %h, which the source never held", value));
        else if (index < last_index)
          error("values", $sformatf("dst_updated with %h (write %0d) after write %0d", value, index, last_index));
        else if (index == last_index && !reload)
          error("repeat", $sformatf("second dst_updated with %h (write %0d), already in effect", value, index));
        if (!reload && !idle_at_edge)
          error("idle", $sformatf("update to %h taken while dst_idle was low", value));
        if (index >= 0) last_index = index;
      end
      if (reload) begin
        int index;
        index = find_write(dst_settings, reload_floor);
        if (!dst_updated) error("reload", "dst_loaded rose without a dst_updated pulse");
        if (index < reload_floor)
          error("reload", $sformatf("dst_loaded with %h (write %0d), but write %0d (%h) was made before the release",
                                    dst_settings, index, reload_floor, written[reload_floor]));
      end
      loaded_before = dst_loaded;
    end else begin
      loaded_before = 1'b0;
      if (dst_loaded || dst_updated) error("reload", "dst_loaded or dst_updated high in reset");
    end
  end

  // Let the destination catch up and compare
  task automatic converge(string category);
    bit was_random;
    was_random = host_random;
    host_random = 1'b0;
    idle_random = 1'b0;
    @(negedge dst_clk);
    dst_idle = 1'b1;
    repeat (12) @(negedge src_clk);
    repeat (12) @(negedge dst_clk);
    if (dst_settings !== src_settings)
      error(category, $sformatf("destination holds %h, source %h", dst_settings, src_settings));
    if (dst_loaded !== 1'b1) error(category, "dst_loaded low after the destination settled");
    host_random = was_random;
  endtask

  // Reset the destination with the release at a dst edge
  task automatic destination_reset(int cycles);
    #(2 * rnd_range(0, dst_base / 4) + 1);
    dst_rst = 1'b1;
    repeat (cycles) @(negedge dst_clk);
    #1;
    release_destination();
  endtask

  task automatic release_destination();
    longint margin;
    margin = 4 * src_base;
    reload_floor = -1;
    for (int i = 0; i < written.size(); i++) if (written_at[i] <= $time - margin) reload_floor = i;
    dst_rst = 1'b0;
  endtask

  initial begin
    string name;

    start_run("settings_sync");
    src_base = rnd_range(5000, 14000);
    dst_base = rnd_range(5000, 14000);
    $display("source period about %0d ps, destination period about %0d ps", src_base, dst_base);
    written.push_back(DEFAULT);
    written_at.push_back(0);

    // Release both resets
    #(20 * src_base + 1);
    src_rst = 1'b0;
    #(3 * dst_base + 2 * rnd_range(0, 1000) + 1);
    @(negedge dst_clk);
    #1;
    release_destination();
    repeat (20) @(negedge dst_clk);

    // Random writes and destination activity, after the first release
    host_random = 1'b1;
    idle_random = 1'b1;
    #(6000 * src_base + 1);
    converge("final");
    check("values", "first release and traffic: every update is a word the source wrote, in order");
    check("repeat", "first release and traffic: no second dst_updated for a word already in effect");
    check("idle", "first release and traffic: updates only while dst_idle");
    check("stable", "first release and traffic: the held word is settled when it is sampled");
    check("pending", "first release and traffic: the held word is unchanged while a transfer is pending");
    check("final", "first release and traffic: destination ends with the source settings");
    check("reload", "first release and traffic: dst_loaded and dst_updated after the first release");

    // Destination reset alone, with a source write at each phase of the reload
    for (int phase = 0; phase < 8; phase++) begin
      name = $sformatf("destination reset, source write %0d destination cycles after the release", phase);
      repeat (12) begin
        host_random = 1'b1;
        idle_random = 1'b1;
        repeat (rnd_range(20, 200)) @(negedge src_clk);
        host_random = 1'b0;
        destination_reset(rnd_range(1, 20));
        repeat (phase) @(negedge dst_clk);
        #(2 * rnd_range(0, dst_base / 4) + 1);
        @(negedge src_clk);
        host_write(new_value());
        host_random = 1'b1;
        repeat (rnd_range(50, 150)) @(negedge src_clk);
        converge("final");
      end
      check("reload", $sformatf("%s: held settings reloaded with dst_updated before dst_loaded", name));
      check("stable", $sformatf("%s: the held word is settled when it is sampled", name));
      check("pending", $sformatf("%s: the held word is unchanged while a transfer is pending", name));
      check("values", $sformatf("%s: every update is a word the source wrote, in order", name));
      check("repeat", $sformatf("%s: no second dst_updated for a word already in effect", name));
      check("idle", $sformatf("%s: updates only while dst_idle", name));
      check("final", $sformatf("%s: destination ends with the source settings", name));
    end

    // Reset the destination again before the source answers its reload
    // (nine resets take the reload number once around)
    for (int round = 0; round < 3; round++) begin
      int     resets;
      longint limit;
      longint released_at;
      resets = round < 2 ? round + 2 : 9;
      for (int phase = 1; phase <= 8; phase++) begin
        name = $sformatf("%0d destination resets, each next one %0d destination cycles after a release",
                         resets, phase);
        repeat (6) begin
          host_random = 1'b1;
          idle_random = 1'b1;
          repeat (rnd_range(20, 200)) @(negedge src_clk);
          converge("final");
          host_random = 1'b0;

          // Write new settings in every reset, well before its release
          for (int r = 0; r < resets; r++) begin
            if (r > 0) repeat (phase) @(negedge dst_clk);
            #(2 * rnd_range(0, dst_base / 4) + 1);
            dst_rst = 1'b1;
            @(negedge src_clk);
            host_write(new_value());
            repeat (6) @(negedge src_clk);
            repeat (rnd_range(0, 3)) @(negedge dst_clk);
            #1;
            release_destination();
            released_at = $time;
          end

          // Wait no longer than the reload bound, 14 destination and 5 source
          // cycles, with one more of each for the phase of the release and the
          // longest drifted periods
          limit = $time + (15 * longint'(dst_base) + 6 * longint'(src_base)) * 115 / 100;
          while ($time < limit && !(dst_loaded === 1'b1 && dst_settings === src_settings)) @(negedge dst_clk);
          if (dst_settings !== src_settings || dst_loaded !== 1'b1)
            error("answer", $sformatf("%0d ps after the last release the destination holds %h%s, the host wrote %h last",
                                      $time - released_at, dst_settings, dst_loaded ? "" : " unloaded", src_settings));
          host_random = 1'b1;
          converge("final");
        end
        check("reload", $sformatf("%s: every load holds the settings and generation written before its release", name));
        check("answer", $sformatf("%s: the last write is loaded within the reload bound of the last release", name));
        check("stable", $sformatf("%s: the held word is settled when it is sampled", name));
        check("pending", $sformatf("%s: the held word is unchanged while a transfer is pending", name));
        check("values", $sformatf("%s: every update is a word the source wrote, in order", name));
        check("repeat", $sformatf("%s: no second dst_updated for a word already in effect", name));
        check("final", $sformatf("%s: destination ends with the source settings", name));
      end
    end

    // Link clock stops while the host writes
    for (int variant = 0; variant < 3; variant++) begin
      int writes;
      bit pending;
      writes  = variant == 1 ? 2 : 1;
      pending = variant == 2;
      name = pending ? "destination clock stopped with an update waiting for dst_idle, 1 host write while it is away"
           : writes == 1 ? "destination clock stopped, 1 host write while it is away"
           : "destination clock stopped, 2 host writes while it is away";
      repeat (8) begin
        host_random = 1'b1;
        idle_random = 1'b1;
        repeat (rnd_range(20, 200)) @(negedge src_clk);
        converge("final");
        host_random = 1'b0;
        idle_random = 1'b0;

        // Leave an update waiting behind a busy destination
        if (pending) begin
          @(negedge dst_clk);
          dst_idle = 1'b0;
          @(negedge src_clk);
          host_write(new_value());
          repeat (rnd_range(10, 30)) @(negedge src_clk);
        end

        // Stop the clock in reset
        #(2 * rnd_range(0, dst_base / 4) + 1);
        dst_rst = 1'b1;
        repeat (2) @(negedge dst_clk);
        dst_run = 1'b0;
        for (int w = 0; w < writes; w++) begin
          repeat (rnd_range(10, 40)) @(negedge src_clk);
          host_write(new_value());
        end
        repeat (rnd_range(20, 60)) @(negedge src_clk);

        // Restart it busy, so only the reload can bring the new value in
        dst_idle = 1'b0;
        dst_run  = 1'b1;
        repeat (3) @(negedge dst_clk);
        #1;
        release_destination();
        repeat (40) @(negedge dst_clk);
        if (dst_settings !== src_settings)
          error("away", $sformatf("40 cycles after the release the destination holds %h, the host wrote %h last",
                                  dst_settings, src_settings));
        converge("final");
      end
      check("reload", $sformatf("%s: the last write is loaded with dst_updated before dst_loaded", name));
      check("away", $sformatf("%s: the last write is in effect while the destination stays busy", name));
      check("stable", $sformatf("%s: the held word is settled when it is sampled", name));
      check("pending", $sformatf("%s: the held word is unchanged while a transfer is pending", name));
      check("values", $sformatf("%s: every update is a word the source wrote, in order", name));
      check("repeat", $sformatf("%s: no second dst_updated for a word already in effect", name));
      check("final", $sformatf("%s: destination ends with the source settings", name));
    end

    // Two writes on consecutive source cycles, the first at each cycle of a
    // transfer, the second a new value or a return to the value before
    host_random = 1'b0;
    idle_random = 1'b0;
    for (int back = 0; back < 2; back++) begin
      for (int gap = 0; gap < 16; gap++) begin
        repeat (4) begin
          logic [WIDTH-1:0] earlier;
          converge("final");
          @(negedge src_clk);
          host_write(new_value());
          repeat (gap) @(negedge src_clk);
          earlier = src_settings;
          host_write(new_value());
          @(negedge src_clk);
          host_write(back == 1 ? earlier : new_value());
          converge("final");
        end
      end
    end
    name = "two writes on consecutive source cycles, 0 to 15 cycles into a transfer, the second new or back";
    check("final", $sformatf("%s: destination ends with the last write", name));
    check("values", $sformatf("%s: every update is a word the source wrote, in order", name));
    check("repeat", $sformatf("%s: no second dst_updated for a word already in effect", name));
    check("stable", $sformatf("%s: the held word is settled when it is sampled", name));
    check("pending", $sformatf("%s: the held word is unchanged while a transfer is pending", name));

    // Source reset alone, sometimes returning the settings to their default
    for (int to_default = 0; to_default < 2; to_default++) begin
      name = to_default == 1 ? "source reset to the default settings, write in the first cycle after it"
           : "source reset, write in the first cycle after it";
      repeat (24) begin
        host_random = 1'b1;
        idle_random = 1'b1;
        repeat (rnd_range(20, 200)) @(negedge src_clk);
        host_random = 1'b0;
        #(2 * rnd_range(0, src_base / 4) + 1);
        src_rst = 1'b1;
        if (to_default == 1) host_write(DEFAULT);
        repeat (rnd_range(1, 20)) @(negedge src_clk);
        host_write(new_value());
        #1;
        src_rst = 1'b0;
        host_random = 1'b1;
        repeat (rnd_range(50, 150)) @(negedge src_clk);
        converge("final");
      end
      check("values", $sformatf("%s: no update with settings the source never held", name));
      check("repeat", $sformatf("%s: no second dst_updated for a word already in effect", name));
      check("idle", $sformatf("%s: updates only while dst_idle", name));
      check("stable", $sformatf("%s: the held word is settled when it is sampled", name));
      check("pending", $sformatf("%s: the held word is unchanged while a transfer is pending", name));
      check("final", $sformatf("%s: destination ends with the source settings", name));
    end

    finish_run();
  end

  // Stop a hung run
  initial begin
    #(64'd5_000_000_000);
    error("timeout", "simulation time limit reached");
    check("timeout", "run finished in time");
    finish_run();
  end

endmodule
