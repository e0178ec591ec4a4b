// ============================================================================
// reset_watch_pkg.sv
// Shared state of the bound unknown-value probes
// ============================================================================

`timescale 1ps/1ps

package reset_watch_pkg;

  event  sample;
  int    probes;
  int    unknown;
  string unknown_names [$];

  function automatic void note_probe();
    probes++;
  endfunction

  function automatic void note_unknown(string path);
    unknown_names.push_back(path);
    unknown++;
  endfunction

endpackage
