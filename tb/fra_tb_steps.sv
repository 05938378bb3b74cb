// Steps shared by the runs: waiting, traffic shapes, sequencer operations and MBIST.
package fra_tb_steps_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import fra_tb_model_pkg::*;

  localparam logic [31:0] SUSPEND_WORD = {OP_SUSPEND, 28'd0};
  localparam logic [31:0] RESUME_WORD = {OP_RESUME, 28'd0};

  // Waiting
  task automatic step(int count = 1);
    repeat (count) begin
      @(tick);
    end
  endtask

  function automatic bit ports_busy(logic [3:0] mask = 4'hf);
    for (int p = 0; p < PORTS; p++) begin
      if (mask[p] && (port_busy[p] || ahb_queue[p].size() > 0)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_ports(logic [3:0] mask = 4'hf);
    while (ports_busy(mask)) begin
      step();
    end
  endtask

  task automatic wait_flash_quiet(int quiet = 20);
    while (cycle < last_launch + quiet) begin
      step();
    end
  endtask

  task automatic wait_launch_of(int line, int limit, output longint launch);
    launch = -1;
    for (int i = 0; i < limit && launch < 0; i++) begin
      if (flash_reads.size() > 0 && flash_reads[flash_reads.size() - 1].launch == cycle
          && flash_reads[flash_reads.size() - 1].line == line) begin
        launch = cycle;
      end else begin
        step();
      end
    end
  endtask

  function automatic void figure(string name, real value, bit whole = 1);
    if (whole) begin
      $display("FIGURE %s %0d", name, longint'(value));
    end else begin
      $display("FIGURE %s %.3f", name, value);
    end
  endfunction

  // Command link
  function automatic logic [31:0] config_word(int wait_count, bit cache = 1, logic [3:0] prefetch = 4'hf);
    return {OP_CONFIG, 16'd0, prefetch, 3'd0, cache, 4'(wait_count)};
  endfunction

  function automatic logic [31:0] invalidate_word(int sector);
    return {OP_INVALIDATE, 20'd0, 8'(sector)};
  endfunction

  function automatic void post(logic [31:0] word);
    link_queue.push_back(word);
    link_busy = 1;
  endfunction

  task automatic wait_link();
    while (link_busy || link_queue.size() > 0) begin
      step();
    end
  endtask

  task automatic send(logic [31:0] word);
    post(word);
    wait_link();
  endtask

  // Program and erase
  logic [255:0] plan_data [int];
  logic [287:0] plan_flips [int];

  function automatic int sector_line(int sector, int index);
    return sector * SECTOR_LINES + index;
  endfunction

  function automatic void plan_random(int sector, int first, int count);
    for (int i = 0; i < count; i++) begin
      plan_data[sector_line(sector, first + i)] = random_line_data();
    end
  endfunction

  function automatic void apply_change(int sector, bit erase);
    logic [287:0] flips;
    begin_change(sector);
    if (erase) begin
      erase_sector(sector);
    end
    // no read of a missing entry, as in initial_version
    foreach (plan_data[line]) begin
      flips = '0;
      if (plan_flips.exists(line)) begin
        flips = plan_flips[line];
      end
      write_line(line, plan_data[line], flips, 0);
    end
    plan_data.delete();
    plan_flips.delete();
  endfunction

  task automatic program_with_suspend(int sector, int busy_cycles, bit erase = 1);
    session_active = 1;
    send(SUSPEND_WORD);
    array_busy = 1;
    step(busy_cycles);
    apply_change(sector, erase);
    array_busy = 0;
    send(invalidate_word(sector));
    send(RESUME_WORD);
    session_active = 0;
  endtask

  task automatic program_without_suspend(int sector, bit erase = 1, bit wait_accept = 1);
    apply_change(sector, erase);
    post(invalidate_word(sector));
    if (wait_accept) begin
      wait_link();
    end
  endtask

  // Lines
  bit used_lines [int];

  function automatic int fresh_line(int first_sector, int sectors);
    int line;
    do begin
      line = sector_line(first_sector + $urandom_range(0, sectors - 1), $urandom_range(0, SECTOR_LINES - 1));
    end while (used_lines.exists(line) || used_lines.exists(line - 1) || used_lines.exists(line + 1)
               || used_lines.exists(line - 2) || used_lines.exists(line + 2));
    used_lines[line] = 1;
    return line;
  endfunction

  // New lines in odd sets between two set numbers, which push older lines out
  // of the line buffers without crowding the sets under test
  function automatic void push_evictions(int port, int sector, int count, int low_set = 33, int high_set = 63);
    int line;
    for (int i = 0; i < count; i++) begin
      do begin
        line = sector_line(sector, SETS * $urandom_range(0, SECTOR_LINES / SETS - 1)
                                   + (($urandom_range(low_set, high_set)) | 1));
      end while (used_lines.exists(line) || line % SETS > high_set);
      used_lines[line] = 1;
      void'(push_burst(port, line_address(line, $urandom_range(0, 3)), SINGLE));
    end
  endfunction

  function automatic void mark_used(int first, int count);
    for (int i = 0; i < count; i++) begin
      used_lines[first + i] = 1;
    end
  endfunction

  // Traffic shapes
  function automatic void warm(int port, int first_line, int lines, int tag = 0);
    logic [21:0] position;
    position = line_address(first_line);
    for (int i = 0; i < lines / 4; i++) begin
      position = push_burst(port, position, INCR16, 1, 0, 0, tag);
    end
    mark_used(first_line, lines);
  endfunction

  // Bursts that each start where the previous one ends, so every beat after
  // the first is at a predicted address. Styles: 0 INCR, 1 INCR4, 2 SINGLE,
  // 3 WRAP4/8/16, 4 any of these and INCR8/16. The lookups for the three beats
  // after a burst's first beat are issued before its HBURST is seen, so a WRAP
  // after the first burst starts where its first four beats do not wrap.
  function automatic int push_chain(int port, int first_line, int lines, int style, int wanted, int tag,
                                    int busy_percent = 0, int start_word = 0);
    logic [21:0] position;
    logic [21:0] limit;
    logic [21:0] extent;
    logic [2:0]  burst;
    logic [2:0]  wraps [3];
    int pushed;
    int length;
    int count;
    int room;
    int kind;
    int offset;
    position = line_address(first_line, start_word);
    limit = line_address(first_line + lines);
    pushed = 0;
    while (pushed < wanted) begin
      kind = (style == 4) ? $urandom_range(0, 4) : style;
      length = 1;
      case (kind)
        0: begin
          burst = INCR;
          length = $urandom_range(2, 24);
        end
        1: burst = INCR4;
        2: burst = SINGLE;
        3: begin
          wraps[0] = WRAP4;
          wraps[1] = WRAP8;
          wraps[2] = WRAP16;
          wraps.shuffle();
          burst = SINGLE;
          foreach (wraps[i]) begin
            count = burst_beats(wraps[i], 1);
            offset = int'(position[6:3]) % count;
            if (burst == SINGLE && (pushed == 0 || offset <= count - 4)) begin
              burst = wraps[i];
            end
          end
        end
        default: begin
          case ($urandom_range(0, 2))
            0: burst = INCR4;
            1: burst = INCR8;
            default: burst = INCR16;
          endcase
        end
      endcase
      count = burst_beats(burst, length);
      if (burst_wraps(burst)) begin
        extent = (position & ~22'(count * 8 - 1)) + 22'(count * 8);
      end else begin
        room = (1024 - int'(position[9:0])) / 8;
        if (count > room) begin
          if (burst == INCR) begin
            length = room;
          end else begin
            burst = SINGLE;
          end
          count = burst_beats(burst, length);
        end
        extent = position + 22'(count * 8);
      end
      if (extent > limit) begin
        break;
      end
      position = push_burst(port, position, burst, length, 0, busy_percent, tag);
      pushed += count;
    end
    return pushed;
  endfunction

  // Beats per cycle of one port's tagged beats, from the second to the last
  function automatic real tag_rate(int port, int tag, output int count, output int first_latency);
    longint first;
    longint last;
    count = 0;
    first_latency = 0;
    first = 0;
    last = 0;
    foreach (beats[i]) begin
      if (beats[i].port == port && beats[i].tag == tag) begin
        if (count == 0) begin
          first = beats[i].completed;
          first_latency = int'(beats[i].completed - beats[i].accepted);
        end
        last = beats[i].completed;
        count++;
      end
    end
    if (count < 2 || last == first) begin
      return 0.0;
    end
    return real'(count - 1) / real'(last - first);
  endfunction

  // The beats of a stream that came later than one cycle after the previous one
  function automatic void report_gaps(int port, int tag, int limit = 6);
    longint previous;
    int shown;
    int start;
    int index;
    previous = -1;
    shown = 0;
    start = -1;
    foreach (beats[i]) begin
      if (beats[i].port == port && beats[i].tag == tag) begin
        if (beats[i].first) begin
          start = i;
          index = 0;
        end
        index++;
        if (previous >= 0 && beats[i].completed - previous > 1 && shown < limit) begin
          $display("  port %0d beat %0d at %06h of the burst (HBURST %0d) from %06h completed %0d cycles after the previous beat",
                   port, index, beats[i].address, beats[i].burst, (start >= 0) ? beats[start].address : 22'd0,
                   beats[i].completed - previous);
          shown++;
        end
        previous = beats[i].completed;
      end
    end
  endfunction

  function automatic int worst_latency(int tag, bit first_only = 0);
    int worst = 0;
    foreach (beats[i]) begin
      if (beats[i].tag == tag && (beats[i].first || !first_only)) begin
        if (int'(beats[i].completed - beats[i].accepted) > worst) begin
          worst = int'(beats[i].completed - beats[i].accepted);
        end
      end
    end
    return worst;
  endfunction

  function automatic int tagged_beats(int tag);
    int count = 0;
    foreach (beats[i]) begin
      if (beats[i].tag == tag) begin
        count++;
      end
    end
    return count;
  endfunction

  // MBIST, from mbist_en rising to mbist_done, with the pass bits checked
  task automatic mbist_run(output int cycles, input int hold = 20, input logic [19:0] expected = 20'hfffff);
    int guard;
    mbist_request = 1;
    step(2);
    guard = 0;
    while (mbist_done_pin !== 1'b1 && guard < 45000) begin
      step();
      guard++;
    end
    cycles = int'(cycle - mbist_rise);
    if (mbist_done_pin !== 1'b1) begin
      fail("mbist_done never rose");
    end else if (mbist_pass_pin !== expected) begin
      fail($sformatf("mbist_pass %05h at mbist_done, expected %05h", mbist_pass_pin, expected));
    end
    if (mbist_done_pin === 1'b1 && cycles != MBIST_CYCLES) begin
      fail($sformatf("mbist_done rose %0d cycles after mbist_en, expected %0d", cycles, MBIST_CYCLES));
    end
    for (int i = 0; i < hold; i++) begin
      step();
      if (mbist_done_pin !== 1'b1 || mbist_pass_pin !== expected) begin
        fail($sformatf("mbist_done %b mbist_pass %05h fell while mbist_en stayed high", mbist_done_pin,
                       mbist_pass_pin));
        break;
      end
    end
    mbist_request = 0;
    step(25);
  endtask

endpackage
