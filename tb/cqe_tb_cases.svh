// Case file reader

  string case_dir;
  string case_file;
  int    case_line_number;

  initial begin
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
  end

  // Stop the run on a malformed case
  task automatic case_error(input string text);
    fail($sformatf("%s line %0d: %s", case_file, case_line_number, text));
    finish_run();
  endtask

  function automatic string strip_line(string line);
    int last;
    for (int i = 0; i < line.len(); i++) begin
      /* verilator unroll_disable */
      if (line[i] == "#") begin
        line = line.substr(0, i - 1);
        break;
      end
    end
    last = line.len() - 1;
    while (last >= 0 && (line[last] == " " || line[last] == "\t" || line[last] == "\n" || line[last] == "\r")) last--;
    return last < 0 ? "" : line.substr(0, last);
  endfunction

  // Split a line at blanks
  function automatic void split_line(string line, ref string tokens[$]);
    string token;
    tokens.delete();
    token = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t") begin
        if (token != "") tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(line[i])};
      end
    end
    if (token != "") tokens.push_back(token);
  endfunction

  // Decimal or hexadecimal number; fails the run on anything else
  function automatic longint unsigned parse_number(string token, bit hex, output bit ok);
    longint unsigned value;
    value = 0;
    ok = token.len() > 0 && token.len() <= (hex ? 16 : 18);
    for (int i = 0; i < token.len(); i++) begin
      byte c;
      int digit;
      c = token[i];
      if (c >= "0" && c <= "9") digit = int'(c - "0");
      else if (hex && c >= "a" && c <= "f") digit = int'(c - "a") + 10;
      else if (hex && c >= "A" && c <= "F") digit = int'(c - "A") + 10;
      else begin
        ok = 0;
        digit = 0;
      end
      value = value * (hex ? 16 : 10) + longint'(digit);
    end
    return value;
  endfunction

  // Expected status of a ring access, from the register map
  function automatic logic [1:0] ring_expected_status(int node, bit write, logic [15:0] addr);
    int index;
    index = int'(addr[11:0]);
    case (node)
      0: begin
        if (addr == 16'h0000) return write ? 2'b10 : 2'b00;
        if (addr == 16'h0001 || addr == 16'h0002) return 2'b00;
      end
      1, 2, 3, 4: begin
        if (addr == 16'h0000) return write ? 2'b10 : 2'b00;
        if (addr >= 16'h0001 && addr <= 16'h0004) return 2'b00;
        if (addr[15:12] == 4'h1 && index < 256) return 2'b00;
        if ((addr[15:12] == 4'h2 || addr[15:12] == 4'h3) && index < 256) return write ? 2'b10 : 2'b00;
      end
      5: begin
        if (addr == 16'h0000) return write ? 2'b10 : 2'b00;
        if (addr >= 16'h0001 && addr <= 16'h0003) return 2'b00;
        if (addr[15:12] == 4'h1 && index < 128) return write ? 2'b10 : 2'b00;
      end
      default: ;
    endcase
    return 2'b10;
  endfunction

  // Apply a ring write to the model
  task automatic ring_model_write(input int node, input logic [15:0] addr, input logic [63:0] data);
    if (node == 0 && addr == 16'h0001) model.desc_count = 0;
    if (node == 0 && addr == 16'h0002) begin
      model.desc_stall_cycles = 0;
      stall_tolerance = 0;
    end
    if (node >= 1 && node <= 4) begin
      if (addr == 16'h0001) model.window_errors[node - 1] = 0;
      if (addr == 16'h0002) model.msn_range_errors[node - 1] = 0;
      if (addr == 16'h0003) model.tag_errors[node - 1] = 0;
      if (addr == 16'h0004) model.partly_peak[node - 1] = model.partly[node - 1];
      if (addr[15:12] == 4'h1 && addr[11:0] < 12'd256) begin
        if (!model.on_conn_state_write(node - 1, int'(addr[11:0]), data)) case_error(model.last_error);
      end
    end
    if (node == 5 && addr == 16'h0001) model.cqe_count = 0;
    if (node == 5 && addr == 16'h0002) model.wack_count = 0;
    if (node == 5 && addr == 16'h0003) begin
      for (int slice = 0; slice < 4; slice++) begin
        /* verilator unroll_disable */
        model.reread_sure[slice] = 0;
        model.reread_possible[slice] = 0;
      end
    end
  endtask

  // Run one case file
  task automatic run_case(input string name);
    int    file;
    string line;
    string command;
    string tokens[$];
    file = $fopen({case_dir, "/", name, ".case"}, "r");
    case_file = {name, ".case"};
    case_line_number = 0;
    if (file == 0) case_error("cannot open the case file");
    phase($sformatf("case %s", name));
    while (!$feof(file)) begin
      longint unsigned values[6];
      bit              ok;
      bit              hex;
      int              count;
      line = "";
      if ($fgets(line, file) == 0) break;
      case_line_number++;
      line = strip_line(line);
      if (line == "") continue;
      split_line(line, tokens);
      command = tokens[0];
      hex = command == "ring_write" || command == "ring_read";
      count = tokens.size() - 1;
      if (count > 6) case_error("too many fields");
      for (int i = 0; i < count; i++) begin
        values[i] = parse_number(tokens[i + 1], hex, ok);
        if (!ok) case_error({"bad number '", tokens[i + 1], "'"});
      end

      if (command == "desc") begin
        desc_entry_t item;
        if (count != 5) case_error("desc takes CONN MSN SLOT INDEX LAST");
        if (values[0] > 1023 || values[1] > 65535 || values[2] > 255 || values[3] > 63 || values[4] > 63)
          case_error("desc field out of range");
        item.data = desc_pack(10'(values[0]), 16'(values[1]), 8'(values[2]), 6'(values[3]), 6'(values[4]),
                              opcode_of(10'(values[0]), 16'(values[1])), length_of(10'(values[0]), 16'(values[1])),
                              immediate_of(10'(values[0]), 16'(values[1])));
        item.want_ack = 0;
        item.ack_now_count = 0;
        item.ack_now_status = 2'b00;
        desc_fifo.push_back(item);
      end else if (command == "wack") begin
        if (count != 4 && count != 5) case_error("wack takes CONN MSN SLOT COUNT [STATUS]");
        if (count == 4) values[4] = 0;
        if (values[0] > 1023 || values[1] > 65535 || values[2] > 255 || values[3] < 1 || values[3] > 64 ||
            values[4] > 3)
          case_error("wack field out of range");
        wack_queue.push_back(wack_pack(10'(values[0]), 6'(values[1]), 8'(values[2]), int'(values[3]),
                                       2'(values[4])));
      end else if (command == "idle") begin
        if (count != 1 || values[0] > 1000000) case_error("idle takes N");
        wait_cycles(int'(values[0]));
      end else if (command == "cqe_ready") begin
        if (count != 1 || values[0] > 1) case_error("cqe_ready takes 0 or 1");
        cqe_ready_forced = 1;
        cqe_ready_value = values[0][0];
      end else if (command == "ring_write") begin
        logic [1:0] status;
        if (count != 3 || values[0] > 5 || values[1] > 16'hffff) case_error("ring_write takes NODE ADDR DATA");
        status = ring_expected_status(int'(values[0]), 1, 16'(values[1]));
        ring_write(int'(values[0]), 16'(values[1]), 64'(values[2]), status);
        if (status == 2'b00) ring_model_write(int'(values[0]), 16'(values[1]), 64'(values[2]));
      end else if (command == "ring_read") begin
        logic [63:0] data;
        if ((count != 2 && count != 3) || values[0] > 5 || values[1] > 16'hffff)
          case_error("ring_read takes NODE ADDR [DATA]");
        ring_read(int'(values[0]), 16'(values[1]), ring_expected_status(int'(values[0]), 0, 16'(values[1])),
                  count == 3 ? 64'(values[2]) : 64'd0, count == 3 ? 64'hffff_ffff_ffff_ffff : 64'd0, data);
        $display("CASE ring_read node %0d address %h: %h", values[0], 16'(values[1]), data);
      end else begin
        case_error({"unknown command '", command, "'"});
      end
    end
    $fclose(file);

    // Let the queues run out, then check what posted
    wait_queues_empty();
    drain(0, 20000);
    cqe_ready_forced = 0;
  endtask

  // Every case of the index, with a core reset before each
  task automatic test_cases();
    int    file;
    string line;
    string names[$];
    file = $fopen({case_dir, "/index.txt"}, "r");
    case_file = "index.txt";
    case_line_number = 0;
    if (file == 0) case_error({"cannot open ", case_dir, "/index.txt"});
    while (!$feof(file)) begin
      string tokens[$];
      line = "";
      if ($fgets(line, file) == 0) break;
      case_line_number++;
      line = strip_line(line);
      if (line == "") continue;
      split_line(line, tokens);
      if (tokens.size() != 1) case_error("one case name a line");
      names.push_back(tokens[0]);
    end
    $fclose(file);
    if (names.size() == 0) case_error("no cases listed");

    start_core();
    ports_plain();
    gen_plain();
    read_lookup_entries();
    foreach (names[i]) begin
      /* verilator unroll_disable */
      if (i > 0) begin
        phase("core reset between cases");
        core_reset(32);
      end
      run_case(names[i]);
    end
    check_traffic_counters();
    phase($sformatf("%0d cases run", names.size()));
  endtask
