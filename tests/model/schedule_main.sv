// Step cycle counts

module schedule_main;

  import fiord_pkg::*;
  import fiord_schedule_pkg::*;

  localparam int BUDGET_TWO_LANES = 400;
  localparam int BUDGET_ONE_LANE = 800;

  int misses;
  int pivot_misses;

  // cases to count
  string case_headings [$];
  string case_names [$];
  link_map_t case_maps [$];
  int case_lanes [$];
  bit case_details [$];

  function automatic void add_case(string heading, string name, link_map_t links, int lanes, bit detail);
    case_headings.push_back(heading);
    case_names.push_back(name);
    case_maps.push_back(links);
    case_lanes.push_back(lanes);
    case_details.push_back(detail);
  endfunction

  function automatic int budget(int lanes);
    return (lanes == 1) ? BUDGET_ONE_LANE : BUDGET_TWO_LANES;
  endfunction

  function automatic string verdict(int cycles, int lanes);
    if (cycles < 0) return "SCHEDULE FAILED";
    if (cycles > budget(lanes)) return $sformatf("EXCEEDS %0d by %0d", budget(lanes), cycles - budget(lanes));
    return $sformatf("within %0d, margin %0d", budget(lanes), budget(lanes) - cycles);
  endfunction

  // Count one case and print its line, then its details on request.
  function automatic void report(string name, link_map_t links, event_set_t events, int lanes, bit detail);
    step_count_t count;
    count = count_step(links, events, lanes);
    if (count.solve_cycles < 0 || count.solve_cycles > budget(lanes)) misses++;
    pivot_misses += recurrence_misses();
    $display("%-34s LANES=%0d  solve_cycles %4d  %s", name, lanes, count.solve_cycles,
             verdict(count.solve_cycles, lanes));
    if (!detail) return;
    $display("");
    $display("  %-48s %6s %6s", "phase", "first", "end");
    for (int phase = 0; phase < PHASES; phase++)
      $display("  %-48s %6d %6d", phase_name(phase), count.phase_first[phase], count.phase_last[phase]);
    $display("");
    print_utilisation();
    print_schur();
    $display("");
    $display("  critical path: first issue, last result, operations, and what the first of them waited for");
    print_critical_path();
    $display("");
  endfunction

  initial begin
    event_set_t events;
    misses = 0;
    pivot_misses = 0;
    events = switch_events(1, 3);

    $display("Register stages assumed on the top's paths (cycles)");
    $display("  %-44s %3d", "step_strobe sampled to step_start in a partition", STROBE_STAGES);
    $display("  %-44s %3d", "partition up_ word to the Schur unit or collector", UP_STAGES);
    $display("  %-44s %3d", "link_ broadcast to a partition", LINK_STAGES);
    $display("  %-44s %3d", "dn_ command to a partition (staged before the step)", DN_STAGES);
    $display("  %-44s %3d", "collector to out_data", OUTPUT_STAGES);
    $display("Unit latencies: FMA %0d, reciprocal %0d, SRAM read %0d, Schur flop write %0d and read %0d",
             FMA_LATENCY, RECIP_LATENCY, READ_LATENCY, SCHUR_WRITE, SCHUR_READ);
    $display("Read buffer %0d words per macro port; events p = 1, q = 3 in every subnetwork", READ_BUFFER);
    $display("");

    // list the cases
    add_case("== Ring map: link k from subnet k node 8 to subnet k+1 node 0 ==", "ring", ring_map(), 2, 1);
    add_case("== Star map: links 0 to 7 from subnet 0 nodes 0, 2, .. 14 ==", "star (nb = 8)", hub_map(8), 2, 1);
    for (int nb = 2; nb <= 8; nb++)
      add_case((nb == 2) ? "== nb boundary nodes in subnet 0, the other links chain subnets 1 to 7 ==" : "",
               $sformatf("hub nb = %0d", nb), hub_map(nb), 2, 0);
    add_case("== One FMA lane per partition ==", "ring", ring_map(), 1, 1);
    add_case("", "star (nb = 8)", hub_map(8), 1, 1);
    for (int nb = 2; nb <= 7; nb++) add_case("", $sformatf("hub nb = %0d", nb), hub_map(nb), 1, 0);

    // count them
    foreach (case_names[n]) begin
      if (case_headings[n] != "") begin
        if (n > 0) $display("");
        $display("%s", case_headings[n]);
      end
      report(case_names[n], case_maps[n], events, case_lanes[n], case_details[n]);
    end
    $display("");

    if (misses > 0 || pivot_misses > 0) begin
      $display("SCHEDULE RESULT: %0d case(s) over budget, %0d recurrence-bound pivot interval(s) over 12",
               misses, pivot_misses);
      $fatal(1, "step budget missed");
    end
    $display("SCHEDULE RESULT: every case within budget, every recurrence-bound pivot interval within 12");
    $finish;
  end

endmodule
