// ----------------------------------------------------------------------------
// lsdm_fault_pkg.sv    Table bit flips shared by bench and SRAM model
// ----------------------------------------------------------------------------

package lsdm_fault_pkg;

  // Table copies of a partition
  localparam int COPY_COMP_LOW  = 0;
  localparam int COPY_COMP_HIGH = 1;
  localparam int COPY_INTERVAL  = 2;

  // Flip request, taken by the model on its next falling clock edge
  int      flip_serial    = 0;
  int      flip_partition = -1;
  int      flip_copy      = 0;
  int      flip_address   = 0;
  int      flip_bit       = 0;
  bit      flip_once      = 1'b0;

  // Reads of the flipped word
  int      flip_reads     = 0;
  realtime flip_read_time = 0.0;

  // Reads of interval word 0, one at the start of every group
  int      group_starts     [8] = '{default: 0};
  realtime group_start_time [8] = '{default: 0.0};

  // Instance names differ between the RTL, the netlists and the flattened
  // RTL, so only the generate index and the table path are matched.
  function automatic string plain(input string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") result = {result, string'(name[i])};
    end
    return result;
  endfunction

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  function automatic int place_partition(input string name);
    string text;
    int    at;
    text = plain(name);
    at = find(text, "g_part[");
    if (at < 0) return -1;
    return int'(text[at + 7]) - int'("0");
  endfunction

  function automatic int place_copy(input string name);
    string text;
    text = plain(name);
    if (find(text, "u_lookup.u_low.") >= 0) return COPY_COMP_LOW;
    if (find(text, "u_lookup.u_high.") >= 0) return COPY_COMP_HIGH;
    if (find(text, "u_step.u_interval.") >= 0) return COPY_INTERVAL;
    return -1;
  endfunction

endpackage
