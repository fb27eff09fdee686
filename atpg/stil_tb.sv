// Scan patterns from the STIL file applied to a layout netlist: shift, capture and unload
`timescale 1ns/1ps

module stil_tb;

  // The testbench reads the subset of STIL (IEEE 1450-1999) that the tester view uses: signals and
  // groups, scan chains, waveform tables, procedures with V and Shift, macros, and patterns of W,
  // Call, Macro and V statements. Anything else in the file stops the run as a failure. It runs the
  // pattern that +pattern names (scan_patterns by default) and skips the others. With +record it
  // writes the outputs at every strobe instead of comparing them.

  localparam int INPUT_PORTS = 26;
  localparam int OUTPUT_PORTS = 18;

  logic [INPUT_PORTS-1:0] pins = '0;
  wire [OUTPUT_PORTS-1:0] outs;
  wire [15:0] out_data;
  wire out_valid;
  wire spi_miso;

  fll_chip dut (
    .clk        (pins[0]),
    .rst_n      (pins[1]),
    .link_clk   (pins[2]),
    .link_rst_n (pins[3]),
    .spi_sclk   (pins[4]),
    .spi_cs_n   (pins[5]),
    .spi_mosi   (pins[6]),
    .scan_en    (pins[7]),
    .test_mode  (pins[8]),
    .in_valid   (pins[9]),
    .in_data    (pins[25:10]),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .spi_miso   (spi_miso)
  );

  assign outs = {out_data, spi_miso, out_valid};

  function automatic int input_port(string name);
    string fixed [10] = '{"clk", "rst_n", "link_clk", "link_rst_n", "spi_sclk", "spi_cs_n", "spi_mosi",
                          "scan_en", "test_mode", "in_valid"};
    foreach (fixed[index])
      if (name == fixed[index]) return index;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if (name == $sformatf("in_data[%0d]", bit_index)) return 10 + bit_index;
    return -1;
  endfunction

  function automatic int output_port(string name);
    if (name == "out_valid") return 0;
    if (name == "spi_miso") return 1;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if (name == $sformatf("out_data[%0d]", bit_index)) return 2 + bit_index;
    return -1;
  endfunction

  // signals, groups and waveforms
  string signal_names [$];
  int signal_of [string];
  int port_of [int];
  bit is_output [int];
  string groups [string][$];
  int scan_lengths [$];
  // every load shifts for the longest chain, and the shorter chains' data is padded to it
  int shift_length = 0;
  // Waveform tables by number. Event times are shared by every table; per table, signal and
  // waveform character, actions holds the event at each time, or "." for none.
  int table_of [string];
  real period_of [int];
  int table_count = 0;
  int current_table = -1;
  real event_times [$];
  int slot_order [$];
  string actions [int];
  byte state [int];
  string selected;
  int record_fd = 0;
  bit selected_run = 1'b0;

  // run state
  int fd;
  int line_number = 0;
  string line;
  int first_load, last_load;
  int load_count = -1;
  bit applying = 1'b0;
  bit comparing = 1'b0;
  bit finished = 1'b0;
  string label = "";
  string unload_label = "";
  longint cycles = 0;
  longint compared = 0;
  longint wrong = 0;
  int patterns_applied = 0;

  // procedures and macros as their statements, "V ..." or "S ..." for a V inside Shift
  string procedures [string][$];
  string macros [string][$];

  task automatic fail(string message);
    $display("Scan patterns: FAIL (%s, line %0d)", message, line_number);
    $fatal(1);
  endtask

  function automatic string trim(string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t" || text[first] == "\n" || text[first] == "\r"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r"))
      last--;
    return first > last ? "" : text.substr(first, last);
  endfunction

  function automatic bit starts(string text, string prefix);
    return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  // first quoted name at or after position, with the position after its closing quote
  function automatic string quoted(string text, inout int position);
    int open_at, close_at;
    open_at = position;
    while (open_at < text.len() && text[open_at] != "\"") open_at++;
    close_at = open_at + 1;
    while (close_at < text.len() && text[close_at] != "\"") close_at++;
    if (close_at >= text.len()) begin
      position = -1;
      return "";
    end
    position = close_at + 1;
    return text.substr(open_at + 1, close_at - 1);
  endfunction

  task automatic next_line(output bit found);
    int status;
    found = 1'b0;
    while (!$feof(fd)) begin
      line = "";
      status = $fgets(line, fd);
      if (status == 0) break;
      line_number++;
      line = trim(line);
      if (line == "" || starts(line, "//") || starts(line, "Ann {*")) continue;
      found = 1'b1;
      return;
    end
  endtask

  // values of an assignment: "\rN c" repeats, other characters stand for themselves
  function automatic string expand(string text);
    string result = "";
    int position = 0;
    bit plain = 1'b1;
    foreach (text[index]) if (text[index] == "\\" || text[index] == " ") plain = 1'b0;
    if (plain) return text;
    while (position < text.len()) begin
      if (text[position] == " ") begin
        position++;
      end else if (text[position] == "\\" && position + 1 < text.len() && text[position + 1] == "r") begin
        int count = 0;
        string repeated = "";
        position += 2;
        while (position < text.len() && text[position] >= "0" && text[position] <= "9") begin
          count = count * 10 + (text[position] - "0");
          position++;
        end
        while (position < text.len() && text[position] == " ") position++;
        while (position < text.len() && text[position] != " ") begin
          repeated = {repeated, text.substr(position, position)};
          position++;
        end
        repeat (count) result = {result, repeated};
      end else begin
        result = {result, text.substr(position, position)};
        position++;
      end
    end
    return result;
  endfunction

  function automatic int members(string target, ref int list [$]);
    list.delete();
    if (groups.exists(target)) begin
      string names [$] = groups[target];
      foreach (names[index]) list.push_back(signal_of[names[index]]);
    end else if (signal_of.exists(target)) begin
      list.push_back(signal_of[target]);
    end
    return list.size();
  endfunction

  function automatic real nanoseconds(string text);
    real value;
    if (!starts(text, "'") || text.len() < 5 || text.substr(text.len() - 3, text.len() - 1) != "ns'") return -1.0;
    value = text.substr(1, text.len() - 4).atoreal();
    return value;
  endfunction

  // header blocks

  task automatic read_signals();
    bit found;
    forever begin
      int position = 0;
      string name;
      next_line(found);
      if (!found) fail("end of file in Signals");
      if (line == "}") break;
      name = quoted(line, position);
      if (position < 0) fail($sformatf("unparsed signal %s", line));
      if (signal_of.exists(name)) fail($sformatf("signal %s declared twice", name));
      signal_of[name] = signal_names.size();
      signal_names.push_back(name);
      if (starts(line.substr(position, line.len() - 1), " In")) begin
        if (input_port(name) < 0) fail($sformatf("input %s is no port of the chip", name));
        port_of[signal_of[name]] = input_port(name);
        is_output[signal_of[name]] = 1'b0;
      end else if (starts(line.substr(position, line.len() - 1), " Out")) begin
        if (output_port(name) < 0) fail($sformatf("output %s is no port of the chip", name));
        port_of[signal_of[name]] = output_port(name);
        is_output[signal_of[name]] = 1'b1;
      end else begin
        fail($sformatf("unparsed signal %s", line));
      end
    end
    if (signal_names.size() != INPUT_PORTS + OUTPUT_PORTS) fail("Signals does not list every port of the chip");
  endtask

  task automatic read_groups();
    bit found;
    forever begin
      int position = 0;
      int list_end;
      string name;
      next_line(found);
      if (!found) fail("end of file in SignalGroups");
      if (line == "}") break;
      name = quoted(line, position);
      if (position < 0) fail($sformatf("unparsed group %s", line));
      list_end = line.len() - 1;
      while (list_end > position && line[list_end] != "'") list_end--;
      groups[name] = {};
      forever begin
        string member = quoted(line, position);
        if (position < 0 || position > list_end) break;
        if (!signal_of.exists(member)) fail($sformatf("group %s names unknown signal %s", name, member));
        groups[name].push_back(member);
      end
      if (groups[name].size() == 0) fail($sformatf("empty group %s", name));
    end
  endtask

  task automatic read_scan_structures();
    bit found;
    forever begin
      next_line(found);
      if (!found) fail("end of file in ScanStructures");
      if (line == "}") break;
      if (starts(line, "ScanChain ")) begin
        forever begin
          next_line(found);
          if (!found) fail("end of file in ScanChain");
          if (line == "}") break;
          if (starts(line, "ScanLength ")) begin
            scan_lengths.push_back(line.substr(11, line.len() - 2).atoi());
            if (scan_lengths[$] <= 0) fail($sformatf("unparsed scan length %s", line));
            if (scan_lengths[$] > shift_length) shift_length = scan_lengths[$];
          end else if (!(starts(line, "ScanIn ") || starts(line, "ScanOut ") || starts(line, "ScanInversion ")
                         || starts(line, "ScanMasterClock "))) fail($sformatf("unparsed scan chain line %s", line));
        end
      end else begin
        fail($sformatf("unparsed line %s", line));
      end
    end
  endtask

  // one waveform line: "SIGREF" { WFCS { 'T' E; 'T' E/E; } }
  task automatic read_waveform(string text);
    int position = 0;
    int list [$];
    string target, characters, events, event_time, event_codes;
    int open_at, close_at;
    target = quoted(text, position);
    if (position < 0 || members(target, list) == 0) fail($sformatf("unparsed waveform %s", text));
    open_at = position;
    while (open_at < text.len() && text[open_at] != "{") open_at++;
    close_at = open_at + 1;
    while (close_at < text.len() && text[close_at] != "{") close_at++;
    characters = trim(text.substr(open_at + 1, close_at - 1));
    open_at = close_at;
    close_at = open_at + 1;
    while (close_at < text.len() && text[close_at] != "}") close_at++;
    events = trim(text.substr(open_at + 1, close_at - 1));
    foreach (list[member]) begin
      for (int character = 0; character < characters.len(); character++) begin
        int key = (current_table * 64 + list[member]) * 256 + characters[character];
        string remaining = events;
        string row = "";
        foreach (event_times[slot]) row = {row, "."};
        while (remaining != "") begin
          int space_at = 0;
          int end_at = 0;
          int slot = -1;
          real when;
          byte code;
          while (space_at < remaining.len() && remaining[space_at] != " ") space_at++;
          while (end_at < remaining.len() && remaining[end_at] != ";") end_at++;
          if (space_at >= end_at) fail($sformatf("unparsed events %s", events));
          when = nanoseconds(remaining.substr(0, space_at - 1));
          event_codes = trim(remaining.substr(space_at + 1, end_at - 1));
          if (when < 0.0 || when >= period_of[current_table]) fail($sformatf("event time outside the period in %s", events));
          if (event_codes.len() == 1) code = event_codes[0];
          else if (event_codes.len() == 2 * characters.len() - 1) code = event_codes[2 * character];
          else fail($sformatf("events %s do not match %s", event_codes, characters));
          if (is_output[list[member]] ? !(code inside {"X", "L", "H"}) : !(code inside {"D", "U"}))
            fail($sformatf("event %s on %s", event_codes, signal_names[list[member]]));
          foreach (event_times[index]) if (event_times[index] == when) slot = index;
          if (slot < 0) begin
            event_times.push_back(when);
            slot = event_times.size() - 1;
            row = {row, "."};
            foreach (actions[other]) actions[other] = {actions[other], "."};
          end
          row[slot] = code;
          remaining = end_at + 1 < remaining.len() ? trim(remaining.substr(end_at + 1, remaining.len() - 1)) : "";
        end
        actions[key] = row;
      end
    end
  endtask

  task automatic read_timing();
    bit found;
    forever begin
      next_line(found);
      if (!found) fail("end of file in Timing");
      if (line == "}") break;
      if (!starts(line, "WaveformTable ")) fail($sformatf("unparsed line in Timing %s", line));
      begin
        int position = 0;
        string name = quoted(line, position);
        if (table_of.exists(name)) fail($sformatf("waveform table %s defined twice", name));
        current_table = table_count++;
        table_of[name] = current_table;
      end
      next_line(found);
      if (!starts(line, "Period ")) fail("WaveformTable has no Period first");
      period_of[current_table] = nanoseconds(trim(line.substr(7, line.len() - 2)));
      if (period_of[current_table] <= 0.0) fail($sformatf("unparsed period %s", line));
      next_line(found);
      if (line != "Waveforms {") fail("WaveformTable has no Waveforms");
      forever begin
        next_line(found);
        if (!found) fail("end of file in Waveforms");
        if (line == "}") break;
        read_waveform(line);
      end
      next_line(found);
      if (line != "}") fail("unparsed end of a WaveformTable");
    end
    if (table_count == 0) fail("Timing holds no WaveformTable");
    current_table = -1;

    // event slots in time order
    foreach (event_times[slot]) slot_order.push_back(slot);
    slot_order.sort() with (event_times[item]);
  endtask

  task automatic select_table(string text);
    int position = 0;
    string name = quoted(text, position);
    if (position < 0 || !table_of.exists(name)) fail($sformatf("unknown waveform table in %s", text));
    current_table = table_of[name];
  endtask

  task automatic skip_block();
    bit found;
    int depth = 1;
    while (depth > 0) begin
      next_line(found);
      if (!found) fail("end of file in a block");
      foreach (line[index]) begin
        if (line[index] == "{") depth++;
        if (line[index] == "}") depth--;
      end
    end
  endtask

  // procedure or macro bodies: W, V and Shift { V } lines
  task automatic read_bodies(bit is_macro);
    bit found;
    forever begin
      int position = 0;
      string name;
      next_line(found);
      if (!found) fail("end of file in Procedures or MacroDefs");
      if (line == "}") break;
      name = quoted(line, position);
      if (position < 0) fail($sformatf("unparsed line %s", line));
      forever begin
        next_line(found);
        if (!found) fail("end of file in a procedure");
        if (line == "}") break;
        if (starts(line, "W ")) begin
          int where = 0;
          string table_name = quoted(line, where);
          if (!table_of.exists(table_name)) fail($sformatf("unknown waveform table in %s", line));
          if (is_macro) macros[name].push_back({"W ", line});
          else procedures[name].push_back({"W ", line});
        end else if (starts(line, "V {")) begin
          if (is_macro) macros[name].push_back({"V ", line});
          else procedures[name].push_back({"V ", line});
        end else if (starts(line, "Shift { V {")) begin
          string inner = trim(line.substr(8, line.len() - 2));
          if (is_macro) macros[name].push_back({"S ", inner});
          else procedures[name].push_back({"S ", inner});
        end else begin
          fail($sformatf("unparsed statement %s", line));
        end
      end
    end
  endtask

  // vectors

  task automatic apply_vector();
    real now = 0.0;
    string strobes;
    bit strobed = 1'b0;
    cycles++;
    if (!applying) return;
    if (current_table < 0) fail("a vector before any W statement");
    strobes = {OUTPUT_PORTS{"X"}};
    foreach (slot_order[rank]) begin
      int slot = slot_order[rank];
      if (event_times[slot] > now) begin
        #(event_times[slot] - now);
        now = event_times[slot];
      end
      foreach (signal_names[signal]) begin
        int key = (current_table * 64 + signal) * 256 + state[signal];
        byte code;
        if (!actions.exists(key)) fail($sformatf("no waveform %c for %s", state[signal], signal_names[signal]));
        code = actions[key][slot];
        case (code)
          "D": pins[port_of[signal]] = 1'b0;
          "U": pins[port_of[signal]] = 1'b1;
          "L", "H": begin
            logic actual = outs[port_of[signal]];
            strobed = 1'b1;
            strobes[port_of[signal]] = actual === 1'b1 ? "1" : actual === 1'b0 ? "0" : "X";
            if (!comparing || record_fd != 0) begin
            end else if (actual === (code == "H")) begin
              compared++;
            end else begin
              compared++;
              wrong++;
              if (wrong <= 10)
                $display("MISS %s, cycle %0d: %s expected %s, got %b", unload_label, cycles, signal_names[signal],
                         code == "H" ? "1" : "0", actual);
            end
          end
          default: ;
        endcase
      end
    end
    if (record_fd != 0 && strobed) $fdisplay(record_fd, "strobe %s", strobes);
    #(period_of[current_table] - now);
  endtask

  // assignments of one V statement; '#' takes the next character of the call's data for the
  // target group or for each member signal
  task automatic run_vector(string text, ref string data [string], ref int used [string], output bit any_data);
    int open_at = 0;
    int close_at;
    string body;
    any_data = 1'b0;
    while (open_at < text.len() && text[open_at] != "{") open_at++;
    close_at = text.len() - 1;
    while (close_at > open_at && text[close_at] != "}") close_at--;
    body = trim(text.substr(open_at + 1, close_at - 1));
    while (body != "") begin
      int position = 0;
      int list [$];
      int end_at;
      string target, values;
      target = quoted(body, position);
      if (position < 0 || members(target, list) == 0) fail($sformatf("unparsed assignment in %s", text));
      end_at = position;
      while (end_at < body.len() && body[end_at] != ";") end_at++;
      values = trim(body.substr(position, end_at - 1));
      if (!starts(values, "=")) fail($sformatf("unparsed assignment in %s", text));
      values = expand(values.substr(1, values.len() - 1));
      if (values.len() != list.size()) fail($sformatf("%s takes %0d values in %s", target, list.size(), text));
      foreach (list[member]) begin
        byte code = values[member];
        if (code == "#") begin
          string source = data.exists(target) ? target : signal_names[list[member]];
          if (!data.exists(source)) fail($sformatf("no data for %s", source));
          if (used[source] >= data[source].len()) fail($sformatf("data for %s runs out", source));
          code = data[source][used[source]];
          used[source]++;
          any_data = 1'b1;
        end
        state[list[member]] = code;
      end
      body = end_at + 1 < body.len() ? trim(body.substr(end_at + 1, body.len() - 1)) : "";
    end
    apply_vector();
  endtask

  function automatic bit data_left(ref string data [string], ref int used [string]);
    foreach (data[name])
      if (used[name] < data[name].len()) return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_body(string statements [$], ref string data [string], ref int used [string]);
    foreach (statements[index]) begin
      bit any_data;
      string statement = statements[index];
      if (starts(statement, "W ")) begin
        select_table(statement.substr(2, statement.len() - 1));
      end else if (starts(statement, "V ")) begin
        run_vector(statement.substr(2, statement.len() - 1), data, used, any_data);
      end else begin
        // Shift repeats its vector until the scan data is used up.
        while (data_left(data, used)) begin
          run_vector(statement.substr(2, statement.len() - 1), data, used, any_data);
          if (!any_data) fail("a Shift vector uses no scan data");
        end
      end
    end
    foreach (data[name])
      if (used[name] != data[name].len()) fail($sformatf("data for %s not used up", name));
  endtask

  // pattern statements

  task automatic read_call_data(ref string data [string]);
    bit found;
    forever begin
      int position = 0;
      string name, values;
      next_line(found);
      if (!found) fail("end of file in a Call");
      if (line == "}") break;
      name = quoted(line, position);
      if (position < 0 || !starts(trim(line.substr(position, line.len() - 1)), "=") || line[line.len() - 1] != ";")
        fail($sformatf("unparsed data %s", line));
      values = trim(line.substr(position, line.len() - 2));
      data[name] = expand(values.substr(1, values.len() - 1));
    end
  endtask

  task automatic run_pattern();
    bit found;
    forever begin
      string statement;
      string data [string];
      int used [string];
      next_line(found);
      if (!found) fail("end of file in Pattern");
      if (line == "}") break;
      statement = line;
      if (statement[0] == "\"") begin
        int position = 0;
        label = quoted(statement, position);
        if (position < 0 || statement[position] != ":") fail($sformatf("unparsed label %s", statement));
        statement = trim(statement.substr(position + 1, statement.len() - 1));
      end
      if (starts(statement, "W ")) begin
        select_table(statement);
      end else if (starts(statement, "Macro ")) begin
        int position = 0;
        string name = quoted(statement, position);
        if (!macros.exists(name)) fail($sformatf("unknown macro %s", name));
        run_body(macros[name], data, used);
      end else if (starts(statement, "Call ")) begin
        int position = 0;
        string name = quoted(statement, position);
        if (!procedures.exists(name)) fail($sformatf("unknown procedure %s", name));
        if (statement[statement.len() - 1] == "{") read_call_data(data);
        else if (statement[statement.len() - 1] != ";") fail($sformatf("unparsed call %s", statement));
        foreach (data[source]) used[source] = 0;
        if (name == "load_unload") begin
          load_count++;
          applying = load_count >= first_load && load_count <= last_load + 1;
          comparing = load_count > first_load && load_count <= last_load + 1;
          foreach (data[source])
            if (data[source].len() != shift_length) fail($sformatf("scan data of %s is not %0d long", source, shift_length));
        end else if (name == "capture") begin
          applying = load_count >= first_load && load_count <= last_load;
          comparing = applying;
          if (applying) patterns_applied++;
          unload_label = label;
        end else if (name == "reset") begin
          if (applying) patterns_applied++;
          unload_label = label;
        end
        if (applying) run_body(procedures[name], data, used);
        else begin
          // skipped patterns still count their cycles
          string statements [$] = procedures[name];
          foreach (statements[index])
            if (starts(statements[index], "V ")) cycles++;
            else if (starts(statements[index], "S ")) cycles += shift_length;
        end
        if (name == "load_unload") unload_label = label;
        if (load_count > last_load) begin
          finished = 1'b1;
          return;
        end
      end else if (starts(statement, "V {")) begin
        bit any_data;
        run_vector(statement, data, used, any_data);
      end else begin
        fail($sformatf("unparsed statement %s", statement));
      end
    end
  endtask

  initial begin
    string path;
    bit found;
    if (!$value$plusargs("stil=%s", path)) begin
      $display("Scan patterns: FAIL (no +stil)");
      $fatal(1);
    end
    if (!$value$plusargs("first_load=%d", first_load)) first_load = 0;
    if (!$value$plusargs("last_load=%d", last_load)) last_load = 1 << 30;
    if (!$value$plusargs("pattern=%s", selected)) selected = "scan_patterns";
    begin
      string record_path;
      if ($value$plusargs("record=%s", record_path)) begin
        record_fd = $fopen(record_path, "w");
        if (record_fd == 0) begin
          $display("Scan patterns: FAIL (cannot write %s)", record_path);
          $fatal(1);
        end
      end
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("Scan patterns: FAIL (cannot read %s)", path);
      $fatal(1);
    end
    next_line(found);
    if (!found || line != "STIL 1.0;") fail("no STIL 1.0 statement first");

    forever begin
      next_line(found);
      if (!found) break;
      if (starts(line, "Header {") || starts(line, "PatternBurst ") || starts(line, "PatternExec {")) skip_block();
      else if (line == "Signals {") read_signals();
      else if (line == "SignalGroups {") read_groups();
      else if (line == "ScanStructures {") read_scan_structures();
      else if (line == "Timing {") read_timing();
      else if (line == "Procedures {") read_bodies(1'b0);
      else if (line == "MacroDefs {") read_bodies(1'b1);
      else if (starts(line, "Pattern ")) begin
        int position;
        string name;
        position = 0;
        name = quoted(line, position);
        if (position < 0) fail($sformatf("unparsed line %s", line));
        if (name != selected) begin
          skip_block();
        end else begin
          if (name == "scan_patterns") begin
            if (!procedures.exists("load_unload") || !procedures.exists("capture")) fail("no load_unload or capture procedure");
            if (scan_lengths.size() == 0) fail("no scan chain");
          end
          applying = 1'b1;
          comparing = 1'b1;
          selected_run = 1'b1;
          if (name != "scan_patterns") unload_label = name;
          run_pattern();
          if (finished) break;
        end
      end else fail($sformatf("unparsed line %s", line));
    end
    if (!selected_run) fail($sformatf("no pattern %s", selected));

    if (selected != "scan_patterns") begin
      if (record_fd != 0) begin
        $fclose(record_fd);
        $display("Pattern %s: recorded (%0d cycles)", selected, cycles);
      end else if (wrong == 0 && compared > 0)
        $display("Pattern %s: PASS (%0d bits compared, %0d cycles)", selected, compared, cycles);
      else
        $error("Pattern %s: FAIL (%0d of %0d bits wrong)", selected, wrong, compared);
      $finish;
    end
    if (load_count < 0) fail("no pattern applied");

    if (wrong == 0 && compared > 0)
      $display("Scan patterns: PASS (loads %0d to %0d, %0d captures and resets, %0d bits compared, %0d cycles)",
               first_load, load_count > last_load ? last_load : load_count, patterns_applied, compared, cycles);
    else
      $error("Scan patterns: FAIL (%0d of %0d bits wrong, loads %0d to %0d)", wrong, compared, first_load,
             load_count > last_load ? last_load : load_count);
    $finish;
  end

endmodule
