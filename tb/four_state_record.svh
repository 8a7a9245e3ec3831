// ============================================================================
// four_state_record.svh : unknown output samples, counted by name
// ============================================================================

  int    samples       [string];
  int    unknowns      [string];
  realtime first_unknown [string];
  string kind          [string];

  function automatic void note(input string name, input string group, input bit unknown);
    if (!samples.exists(name)) begin
      samples[name]  = 0;
      unknowns[name] = 0;
      kind[name]     = group;
    end
    samples[name]++;
    if (unknown) begin
      if (unknowns[name] == 0)
        first_unknown[name] = $realtime;
      unknowns[name]++;
    end
  endfunction

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // Control and test outputs must never be unknown. A payload is sampled
  // only while its valid is high.
  function automatic int verdict();
    int failures;
    failures = 0;
    $display("output                    class     samples  unknown");
    foreach (samples[name]) begin
      $display("%s %s %8d %8d", padded(name, 25), padded(kind[name], 8), samples[name], unknowns[name]);
      if (unknowns[name] != 0) begin
        $display("  first unknown at %0.3f ns", first_unknown[name]);
        failures++;
      end
    end
    return failures;
  endfunction
