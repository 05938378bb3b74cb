// The bench's runs, one task each.
package fra_tb_runs_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import fra_tb_model_pkg::*;
  import fra_tb_steps_pkg::*;

  function automatic int max_of(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Reset, then CONFIG with four wait states and RESUME from the sequencer
  task automatic start_block();
    reset_request = 1;
    step(8);
    reset_request = 0;
    step(4);
    while (suspended || link_busy || cycle < release_cycle + 20) begin
      step();
    end
  endtask

  function automatic logic [287:0] flip(logic [287:0] flips, int codeword, int position);
    flips[72 * codeword + position] = ~flips[72 * codeword + position];
    return flips;
  endfunction

  // Hits on all four ports: unpredicted first beats, then sequential streams
  task automatic run_hit();
    int base [PORTS];
    logic [21:0] previous [PORTS];
    logic [21:0] start;
    logic [2:0] burst;
    int worst;
    int count;
    int first_latency;
    int line;
    int word;
    real rate;
    real least;
    int ahead;
    logic [21:0] position;

    start_block();
    for (int p = 0; p < PORTS; p++) begin
      base[p] = sector_line(16 + p, 0);
      warm(p, base[p], 96);
    end
    wait_ports();
    step(30);
    for (int p = 0; p < PORTS; p++) begin
      if (known_count(p) != 96) begin
        fail($sformatf("bench: port %0d holds %0d certain lines after the warm-up, expected 96", p,
                       known_count(p)));
      end
    end

    // unpredicted hits
    beats.delete();
    for (int p = 0; p < PORTS; p++) begin
      previous[p] = '1;
      for (int i = 0; i < 100; i++) begin
        line = base[p] + $urandom_range(0, 95);
        word = $urandom_range(0, 3);
        case ($urandom_range(0, 3))
          0: burst = SINGLE;
          1: burst = WRAP4;
          2: burst = WRAP8;
          default: begin
            burst = INCR4;
            word = 0;
          end
        endcase
        start = line_address(line, word);
        previous[p] = push_burst(p, start, burst, 1, 0, 0, (start == previous[p]) ? 0 : 1);
        push_idle(p, $urandom_range(0, 3), 1'($urandom_range(0, 1)));
      end
    end
    wait_ports();
    worst = worst_latency(1, 1);

    // one style a port, then every style on every port
    least = 100.0;
    for (int phase = 0; phase < 2; phase++) begin
      beats.delete();
      for (int p = 0; p < PORTS; p++) begin
        void'(push_chain(p, base[p], 96, (phase == 0) ? p : 4, 256, 2, 0, (phase == 0 && p == 3) ? 2 : 0));
      end
      wait_ports();
      for (int p = 0; p < PORTS; p++) begin
        rate = tag_rate(p, 2, count, first_latency);
        if (count < 200) begin
          fail($sformatf("bench: port %0d streamed only %0d hits", p, count));
        end
        $display("hit stream phase %0d port %0d: %0d beats, %.3f beats per cycle", phase, p, count, rate);
        if (rate < 1.0) begin
          report_gaps(p, 2);
        end
        worst = max_of(worst, first_latency);
        if (rate < least) begin
          least = rate;
        end
      end
    end

    figure("hit_latency_cycles", worst);
    figure("hit_beats_per_cycle", least, 0);
    if (worst > HIT_LIMIT) begin
      fail($sformatf("worst unpredicted hit took %0d cycles", worst));
    end
    if (least < 1.0) begin
      fail($sformatf("hits streamed at %.3f beats per cycle", least));
    end

    // cached lines ahead of a new stream hit while the stream's requests wait
    for (int suspend = 0; suspend < 2; suspend++) begin
      for (int p = 0; p < PORTS; p++) begin
        ahead = sector_line(170 + p, 100 + 200 * suspend);
        mark_used(ahead, 24);
        wait_ports();
        for (int index = ahead + 20; index >= ahead + 2; index--) begin
          void'(push_burst(p, line_address(index), SINGLE));
        end
        push_evictions(p, 180 + p, 8, 1, 31);
        wait_ports();
        beats.delete();
        void'(push_burst(p, line_address(ahead), INCR8));
        if (suspend == 1) begin
          wait_ports();
          send(SUSPEND_WORD);
        end
        position = line_address(ahead + 2);
        for (int i = 0; i < 19; i++) begin
          position = push_burst(p, position, INCR4, 1, 0, 0, 50);
        end
        wait_ports();
        if (suspend == 1) begin
          if (!suspended) begin
            fail("bench: the block resumed during the hits");
          end
          send(RESUME_WORD);
        end
        if (tagged_beats(50) != 76) begin
          fail($sformatf("bench: %0d of 76 hits ahead of the stream completed", tagged_beats(50)));
        end
        if (worst_latency(50) > HIT_LIMIT) begin
          fail($sformatf("port %0d hit on a cached line under a stream's request took %0d cycles%s", p,
                         worst_latency(50), (suspend == 1) ? " during a SUSPEND" : ""));
        end
      end
    end
  endtask

  // Misses alone, misses meeting on one line, ECC and writes
  task automatic run_miss();
    int worst;
    int line;
    int word;
    int length;
    int port;
    logic [2:0] burst;
    longint from;
    int ecc_lines [$];
    logic [287:0] flips;
    logic [21:0] position;

    start_block();

    // uncontended misses
    worst = 0;
    for (int i = 0; i < 48; i++) begin
      port = i % PORTS;
      word = $urandom_range(0, 3);
      length = 1;
      line = fresh_line(30, 10);
      case ($urandom_range(0, 3))
        0: burst = SINGLE;
        1: burst = WRAP4;
        2: begin
          burst = INCR;
          length = 4 - word;
        end
        default: begin
          burst = INCR4;
          word = 0;
        end
      endcase
      wait_ports();
      wait_flash_quiet(20);
      beats.delete();
      void'(push_burst(port, line_address(line, word), burst, length, 0, 0, 5));
      wait_ports();
      worst = max_of(worst, worst_latency(5, 1));
      if (worst_latency(5, 1) > MISS_LIMIT) begin
        fail($sformatf("port %0d miss at %06h (HBURST %0d) took %0d cycles", port, line_address(line, word), burst,
                       worst_latency(5, 1)));
      end
    end
    figure("miss_latency_cycles", worst);

    // four ports miss on one line at one edge, then a second port joins a read in flight
    for (int i = 0; i < 9; i++) begin
      wait_ports();
      wait_flash_quiet(20);
      line = fresh_line(30, 10);
      from = cycle;
      beats.delete();
      if (i < 4) begin
        for (int p = 0; p < PORTS; p++) begin
          void'(push_burst(p, line_address(line, (p + i) % 4), SINGLE, 1, 0, 0, 6));
        end
      end else begin
        void'(push_burst(1, line_address(line, 0), SINGLE, 1, 0, 0, 6));
        push_idle(2, i - 3);
        void'(push_burst(2, line_address(line, 1), SINGLE, 1, 0, 0, 6));
      end
      wait_ports();
      if (reads_of(line, from, cycle) != 1) begin
        fail($sformatf("line %05h missed on by two ports was read %0d times", line, reads_of(line, from, cycle)));
      end
      if (worst_latency(6) > MISS_LIMIT) begin
        fail($sformatf("a miss shared by two ports took %0d cycles", worst_latency(6)));
      end
    end

    // ECC: single errors are corrected, double errors answer ERROR, and erased words read as ones
    for (int i = 0; i < 5; i++) begin
      ecc_lines.push_back(sector_line(40, 3 * i));
    end
    flips = '0;
    for (int k = 0; k < 4; k++) begin
      flips = flip(flips, k, $urandom_range(0, 63));
    end
    initial_flips[ecc_lines[0]] = flips;
    flips = '0;
    for (int k = 0; k < 4; k++) begin
      flips = flip(flips, k, 64 + $urandom_range(0, 7));
    end
    initial_flips[ecc_lines[1]] = flips;
    flips = flip('0, 1, 5);
    initial_flips[ecc_lines[2]] = flip(flips, 1, 60);
    flips = flip(flip('0, 0, 17), 0, 66);
    flips = flip(flip(flips, 3, 64), 3, 71);
    initial_flips[ecc_lines[3]] = flip(flips, 2, 40);
    flips = '0;
    for (int k = 0; k < 4; k++) begin
      flips = flip(flip(flips, k, 2 * k), k, 2 * k + 33);
    end
    initial_flips[ecc_lines[4]] = flips;
    mark_used(sector_line(40, 0), 16);

    for (int i = 0; i < 5; i++) begin
      line = sector_line(41, 3 * i);
      plan_data[line] = '1;
      case (i)
        1: plan_flips[line] = flip('0, 0, 9);
        2: plan_flips[line] = flip('0, 3, 68);
        3: plan_flips[line] = flip(flip('0, 2, 1), 2, 50);
        4: plan_flips[line] = flip(flip(flip(flip('0, 0, 3), 1, 70), 2, 33), 3, 63);
        default: begin
        end
      endcase
      ecc_lines.push_back(line);
    end
    program_with_suspend(41, 60);
    mark_used(sector_line(41, 0), 16);

    foreach (ecc_lines[i]) begin
      void'(push_burst(i % PORTS, line_address(ecc_lines[i]), INCR4, 1, 0, 0, 7));
      push_idle(i % PORTS, 2);
    end
    wait_ports();

    // once out of the buffers, a line with an uncorrectable word is read from flash again and a corrected one is cached
    for (int p = 0; p < PORTS; p++) begin
      push_evictions(p, 45, 8);
    end
    wait_ports();
    foreach (ecc_lines[i]) begin
      from = cycle;
      void'(push_burst(i % PORTS, line_address(ecc_lines[i], 2), WRAP4, 1, 0, 0, 7));
      wait_ports();
      if (line_ever_bad(ecc_lines[i]) && reads_of(ecc_lines[i], from, cycle) != 1) begin
        fail($sformatf("line %05h with an uncorrectable word was not read from flash again", ecc_lines[i]));
      end
      if (!line_ever_bad(ecc_lines[i]) && reads_of(ecc_lines[i], from, cycle) != 0) begin
        fail($sformatf("line %05h with corrected words was not cached", ecc_lines[i]));
      end
    end

    // every one of the 288 bits flipped alone is corrected: line i has bit i of each codeword flipped
    line = sector_line(43, 0);
    for (int i = 0; i < 72; i++) begin
      flips = '0;
      for (int k = 0; k < 4; k++) begin
        flips = flip(flips, k, i);
      end
      initial_flips[line + i] = flips;
    end
    mark_used(line, 80);
    wait_ports();
    position = line_address(line);
    for (int i = 0; i < 18; i++) begin
      position = push_burst(2, position, INCR16);
    end
    wait_ports();

    // writes get the two-cycle ERROR, reads around them are served
    for (int p = 0; p < PORTS; p++) begin
      line = fresh_line(46, 2);
      void'(push_burst(p, line_address(line, 1), SINGLE, 1, 1));
      void'(push_burst(p, line_address(line, 2), SINGLE));
      void'(push_burst(p, line_address(line, 0), INCR4, 1, 1, 30));
      void'(push_burst(p, line_address(line, 3), SINGLE, 1, 1));
      void'(push_burst(p, line_address(line, 3), SINGLE));
      push_idle(p, 3, 1);
      void'(push_burst(p, line_address(ecc_lines[0], 2), WRAP4, 1, 1, 20));
      void'(push_burst(p, line_address(ecc_lines[0], 2), WRAP4, 1, 0, 20));
    end
    wait_ports();
  endtask

  // One port streaming new lines
  task automatic run_stream();
    int base [2];
    int stream_ports [2];
    int count;
    int lines;
    longint from;
    longint first;
    longint last;
    real rate;
    real least;
    logic [21:0] position;

    start_block();
    stream_ports[0] = 0;
    stream_ports[1] = 3;
    base[0] = sector_line(60, 0);
    base[1] = sector_line(62, 0);
    least = 100.0;
    for (int run = 0; run < 2; run++) begin
      wait_ports();
      wait_flash_quiet(30);
      beats.delete();
      from = cycle;
      mark_used(base[run], 232);
      if (run == 0) begin
        warm(stream_ports[run], base[run], 220, 8);
      end else begin
        position = line_address(base[run]);
        for (int i = 0; i < 7; i++) begin
          position = push_burst(stream_ports[run], position, INCR, (i < 6) ? 128 : 112, 0, 0, 8);
        end
      end
      wait_ports();

      // the stream is detected after the misses on its first two lines
      count = 0;
      first = 0;
      last = 0;
      foreach (beats[i]) begin
        if (beats[i].tag == 8 && int'(beats[i].address[21:5]) >= base[run] + 3) begin
          if (count == 0) begin
            first = beats[i].completed;
          end
          last = beats[i].completed;
          count++;
        end
      end
      lines = count / 4;
      rate = (last > first) ? real'(count - 1) / real'(last - first) : 0.0;
      $display("stream on port %0d: %0d lines after detection, %.3f beats per cycle", stream_ports[run], lines, rate);
      if (lines < 200) begin
        fail($sformatf("bench: the stream measured only %0d lines", lines));
      end
      if (rate < least) begin
        least = rate;
      end

      // a fill that found every buffer waiting would be dropped and read again
      for (int line = base[run]; line < base[run] + 220; line++) begin
        if (reads_of(line, from, cycle) != 1) begin
          fail($sformatf("streamed line %05h was read %0d times", line, reads_of(line, from, cycle)));
        end
      end
    end

    figure("stream_beats_per_cycle", least, 0);
    if (least < 0.8) begin
      fail($sformatf("the stream ran at %.3f beats per cycle", least));
    end
  endtask

  // Four ports missing behind a prefetch, and three ports missing while one streams
  task automatic run_contended();
    int lines [PORTS];
    int stream;
    int worst;
    int valid;
    longint launch;
    bit usable;
    bit behind;
    logic [21:0] position;

    start_block();
    worst = 0;
    valid = 0;
    for (int trial = 0; trial < 12; trial++) begin
      wait_ports();
      wait_flash_quiet(20);
      stream = sector_line(70 + trial, 0);
      mark_used(stream, 24);
      position = line_address(stream);
      for (int i = 0; i < 3; i++) begin
        position = push_burst(0, position, INCR16);
      end
      void'(push_burst(0, position, SINGLE));
      wait_ports(4'b0001);

      // demands accepted two cycles after a launch see the next launch at A+3
      launch = -1;
      for (int i = 0; i < 30 && launch < 0; i++) begin
        if (flash_reads.size() > 0 && flash_reads[flash_reads.size() - 1].launch == cycle) begin
          launch = cycle;
        end else begin
          step();
        end
      end
      if (launch < 0) begin
        continue;
      end
      beats.delete();
      for (int p = 0; p < PORTS; p++) begin
        lines[p] = fresh_line(90, 20);
        void'(push_burst(p, line_address(lines[p], $urandom_range(0, 3)), SINGLE, 1, 0, 0, 20));
      end
      wait_ports();

      usable = (tagged_beats(20) == PORTS);
      foreach (beats[i]) begin
        if (beats[i].tag == 20 && beats[i].accepted != launch + 2) begin
          usable = 0;
        end
      end
      behind = 0;
      foreach (flash_reads[i]) begin
        if (flash_reads[i].launch == launch + 5) begin
          behind = 1;
          for (int p = 0; p < PORTS; p++) begin
            if (flash_reads[i].line == lines[p]) begin
              behind = 0;
            end
          end
        end
      end
      $display("contended trial %0d: %s, worst %0d cycles", trial, (usable && behind) ? "behind a prefetch at A+3" : "not set up",
               worst_latency(20));
      if (usable && behind) begin
        valid++;
        worst = max_of(worst, worst_latency(20));
      end
      if (worst_latency(20) > CONTENDED_LIMIT) begin
        fail($sformatf("a contended miss took %0d cycles", worst_latency(20)));
      end
    end
    if (valid == 0) begin
      fail("bench: no trial had four misses behind a prefetch launched at A+3");
    end
    figure("contended_miss_latency_cycles", worst);
    if (worst > CONTENDED_LIMIT) begin
      fail($sformatf("the contended miss took %0d cycles", worst));
    end
  endtask

  // An INCR burst with a pause of one kind, returning the address after it
  function automatic logic [21:0] push_paused(int port, logic [21:0] start, int length, int kind, int pause,
                                              int tag = 0);
    logic [21:0] address;
    int room;
    address = start;
    room = (1024 - int'(start[9:0])) / 8;
    if (length > room) begin
      length = room;
    end
    for (int i = 0; i < length; i++) begin
      if (kind == 0 && i > 0 && i == length / 2) begin
        for (int b = 0; b < pause; b++) begin
          push_transfer(port, BUSY, address, INCR, 0, 1, 0);
        end
      end
      push_transfer(port, (i == 0) ? NONSEQ : SEQ, address, INCR, 0, 1, tag);
      address += 22'd8;
    end
    case (kind)
      1: push_idle(port, pause, 0);
      2: begin
        for (int b = 0; b < pause; b++) begin
          push_other(port, 1'($urandom_range(0, 1)));
        end
      end
      3: push_idle(port, pause, 1);
      5: begin
        if (address[9:0] != 10'd0) begin
          for (int b = 0; b < pause; b++) begin
            push_transfer(port, BUSY, address, INCR, 0, 1, 0);
          end
        end
      end
      default: begin
      end
    endcase
    return address;
  endfunction

  // Ten INCR beats from word 12 of a 128-byte block into the next block, with
  // BUSY before beat resume. Tags: 60 before the pause, 61 the resumed beat, 62 after it.
  function automatic void push_block_resume(int port, int block, int resume, int pause);
    logic [21:0] address;
    address = {block[14:0], 7'd96};
    for (int i = 0; i < 10; i++) begin
      if (i == resume) begin
        for (int b = 0; b < pause; b++) begin
          push_transfer(port, BUSY, address, INCR, 0, 1, 0);
        end
      end
      push_transfer(port, (i == 0) ? NONSEQ : SEQ, address, INCR, 0, 1, (i < resume) ? 60 : (i == resume) ? 61 : 62);
      address += 22'd8;
    end
  endfunction

  // Reads that cross a 128-byte block after a pause or after an unpredicted beat. Blocks 0
  // to 7 of a port take INCR bursts paused by BUSY next to the block's end, and their lines
  // with HADDR[11] inverted are cached too, so a wrong next block hits another line's data.
  // Blocks 8 to 15 take an unpredicted read of the block's last word followed at once by
  // the next block's words, and carry into HADDR[10], HADDR[11], HADDR[12] and the sector.
  task automatic block_crossing();
    int sectors [8] = '{2, 45, 90, 127, 128, 165, 250, 255};
    int lows [$];
    int blocks [PORTS][16];
    int line;
    int resume;
    logic [21:0] position;
    int paused;
    int unpredicted;
    int counted [2];
    int late;
    int latency;
    string kind;

    // lines of the two blocks around each boundary, each block in its own sets
    for (int p = 0; p < PORTS; p++) begin
      lows.delete();
      for (int low = 0; low < 16; low++) begin
        if (low % 8 != 7) begin
          lows.push_back(low);
        end
      end
      lows.shuffle();
      for (int i = 0; i < 8; i++) begin
        blocks[p][i] = 128 * (sectors[i] ^ p) + 32 * $urandom_range(0, 3) + 16 * (i % 2) + lows[i];
      end
      blocks[p][8] = 128 * (sectors[(p + 1) % 8] ^ p) + 15;
      blocks[p][9] = 128 * (sectors[(p + 5) % 8] ^ p) + 31;
      blocks[p][10] = 128 * (127 ^ p) + 127;
      blocks[p][11] = 128 * (sectors[(p + 2) % 8] ^ p) + 16 * $urandom_range(0, 7) + 7;
      for (int i = 12; i < 16; i++) begin
        blocks[p][i] = 128 * (sectors[(p + i) % 8] ^ p) + 32 * $urandom_range(0, 3) + 16 * $urandom_range(0, 1)
                       + lows[i - 4];
      end
      for (int i = 0; i < 16; i++) begin
        for (int k = 3; k < 6; k++) begin
          line = 4 * blocks[p][i] + k;
          void'(push_burst(p, line_address(line), INCR4));
          if (i < 8) begin
            void'(push_burst(p, line_address(line ^ 64), INCR4));
          end
        end
      end
    end
    wait_ports();
    step(30);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 16; i++) begin
        for (int k = 3; k < 6; k++) begin
          if (!expect_hit(p, 4 * blocks[p][i] + k, cycle)) begin
            fail($sformatf("bench: port %0d does not hold line %05h after the warm-up", p, 4 * blocks[p][i] + k));
          end
        end
      end
    end

    // Three passes over each block. A pause ends before word 15 or word 0 of the next
    // block in the first two and elsewhere near the boundary in the third. After an
    // unpredicted last word come INCR4 bursts, one INCR burst, or SINGLE reads.
    beats.delete();
    paused = 0;
    unpredicted = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 3; j++) begin
          if (i < 8) begin
            resume = (j == 0) ? 4 : (j == 1) ? 3 : $urandom_range(1, 5);
            push_block_resume(p, blocks[p][i], resume, $urandom_range(1, 4));
            paused++;
          end else begin
            position = line_address(4 * blocks[p][i] + 3, 3);
            if (j == 1 && blocks[p][i] % 8 != 7) begin
              for (int k = 0; k < 9; k++) begin
                push_transfer(p, (k == 0) ? NONSEQ : SEQ, position, INCR, 0, 1, (k == 0) ? 63 : 64);
                position += 22'd8;
              end
            end else begin
              position = push_burst(p, position, SINGLE, 1, 0, 0, 63);
              for (int k = 0; k < ((j == 0) ? 2 : 8); k++) begin
                position = push_burst(p, position, (j == 0) ? INCR4 : SINGLE, 1, 0, 0, 64);
              end
            end
            unpredicted++;
          end
          push_idle(p, $urandom_range(0, 2), 1'($urandom_range(0, 1)));
        end
      end
    end
    wait_ports();

    // A paused beat's prediction is not used, so a resumed beat takes the four-cycle path of
    // a hit, as does an unpredicted beat. The beats after either are predicted from it and
    // complete at A+1.
    counted = '{0, 0};
    late = 0;
    foreach (beats[i]) begin
      latency = int'(beats[i].completed - beats[i].accepted);
      if (beats[i].tag == 61 || beats[i].tag == 63) begin
        if (beats[i].tag == 61) begin
          counted[0]++;
        end else begin
          counted[1]++;
        end
        if (latency > HIT_LIMIT) begin
          kind = "unpredicted";
          if (beats[i].tag == 61) begin
            kind = "resumed";
          end
          fail($sformatf("port %0d %s beat at %06h accepted at %0d completed at A+%0d, expected A+%0d at the latest",
                         beats[i].port, kind, beats[i].address, beats[i].accepted, latency, HIT_LIMIT));
        end
      end
      if ((beats[i].tag == 62 || beats[i].tag == 64) && latency != 1) begin
        late++;
        kind = "an unpredicted";
        if (beats[i].tag == 62) begin
          kind = "a resumed";
        end
        fail($sformatf("port %0d beat at %06h after %s beat, accepted at %0d, completed at A+%0d, expected A+1",
                       beats[i].port, beats[i].address, kind, beats[i].accepted, latency));
      end
    end
    if (counted[0] != paused || counted[1] != unpredicted) begin
      fail($sformatf("bench: %0d of %0d paused bursts resumed and %0d of %0d unpredicted reads completed", counted[0],
                     paused, counted[1], unpredicted));
    end
    $display("block crossing: %0d resumed bursts, %0d unpredicted last words, %0d beats after them later than A+1",
             counted[0], counted[1], late);
  endtask

  function automatic logic [21:0] push_random_segment(int port, int region, logic [21:0] position);
    int choice;
    int length;
    logic [2:0] burst;
    logic [21:0] start;
    bit write;
    choice = $urandom_range(0, 99);
    if (choice < 45) begin
      start = line_address(region + $urandom_range(0, 63), $urandom_range(0, 3));
    end else if (choice < 65) begin
      start = line_address(sector_line(200 + $urandom_range(0, 1), $urandom_range(0, 63)), $urandom_range(0, 3));
    end else if (choice < 75) begin
      start = line_address(fresh_line(220, 20), $urandom_range(0, 3));
    end else begin
      start = position;
    end
    burst = 3'($urandom_range(0, 7));
    length = $urandom_range(1, 12);
    if (!burst_wraps(burst) && burst != SINGLE) begin
      if (int'(start[9:0]) + 8 * burst_beats(burst, length) > 1024) begin
        burst = SINGLE;
      end
    end
    write = ($urandom_range(0, 99) < 3);
    position = push_burst(port, start, burst, length, write, 10);
    if ($urandom_range(0, 9) == 0) begin
      push_other(port, 1'($urandom_range(0, 1)));
    end
    push_idle(port, $urandom_range(0, 3) * $urandom_range(0, 1), 1'($urandom_range(0, 1)));
    return position;
  endfunction

  // A WRAP8 burst cut short after the ERROR of an uncorrectable word, then an INCR burst
  // from the address that the wrap would have read next. Where the WRAP8 would have left
  // its block, the INCR's next beat is still the following word. The IDLE stands in the
  // address phase from the first ERROR cycle, in which HREADY is low, so the slave sees
  // what a master that cancels the burst shows. Prefetch is off so that the three lines
  // stay in their buffers and every INCR beat up to the cut point completes at A+1.
  task automatic error_cut_wrap();
    int block [PORTS];
    logic [21:0] position;
    int cut;
    int resumed;

    send(config_word(4, 1, 4'h0));
    for (int p = 0; p < PORTS; p++) begin
      block[p] = sector_line(180 + p, 40);
      initial_flips[block[p] + 1] = flip(flip('0, 3, 11), 3, 47);
      void'(push_burst(p, line_address(block[p]), INCR4));
      for (int w = 0; w < 3; w++) begin
        void'(push_burst(p, line_address(block[p] + 1, w), SINGLE));
      end
      void'(push_burst(p, line_address(block[p] + 2), INCR4));
    end
    wait_ports();
    step(30);

    beats.delete();
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 5; w < 8; w++) begin
        push_transfer(p, (w == 5) ? NONSEQ : SEQ, line_address(block[p] + w / 4, w % 4), WRAP8, 0, 1,
                      (w == 7) ? 90 : 0);
      end
      push_idle(p, 1, 1);
      position = line_address(block[p]);
      for (int k = 0; k < 7; k++) begin
        push_transfer(p, (k == 0) ? NONSEQ : SEQ, position, INCR, 0, 1, (k < 5) ? 91 : 92);
        position += 22'd8;
      end
      push_idle(p, 4, 1);
    end
    wait_ports();
    send(config_word(4));

    // The case needs a predicted ERROR, which completes at A+2, and the INCR's first five
    // beats at A+1, so that no wait state lets the expected beat be reloaded.
    cut = 0;
    resumed = 0;
    foreach (beats[i]) begin
      if (beats[i].tag == 90 && beats[i].error && beats[i].completed - beats[i].accepted == 2) begin
        cut++;
      end
      if (beats[i].tag == 91 && beats[i].completed - beats[i].accepted == 1) begin
        resumed++;
      end
    end
    if (cut != PORTS || resumed != 5 * PORTS) begin
      fail($sformatf("bench: %0d of %0d wrap bursts cut by a predicted ERROR, %0d of %0d INCR beats at A+1 after them",
                     cut, PORTS, resumed, 5 * PORTS));
    end
    $display("error-cut wrap: %0d bursts cut by ERROR at A+2, %0d INCR beats at A+1 after them", cut, resumed);
  endtask

  // Pauses of every kind in hit bursts, then random traffic of every kind
  task automatic run_random();
    int region [PORTS];
    logic [21:0] position [PORTS];
    logic [287:0] flips;
    int line;
    longint stop;

    for (int i = 0; i < 8; i++) begin
      line = sector_line(200, 40 + 2 * i);
      flips = flip('0, i % 4, $urandom_range(0, 71));
      if (i >= 4) begin
        flips = flip(flips, i % 4, 71 - i);
      end
      initial_flips[line] = flips;
    end
    start_block();
    for (int p = 0; p < PORTS; p++) begin
      region[p] = sector_line(210 + p, 0);
      warm(p, region[p], 64);
    end
    wait_ports();

    // a predicted beat must not be used once its burst has paused
    for (int p = 0; p < PORTS; p++) begin
      position[p] = line_address(region[p] + $urandom_range(0, 40));
      for (int i = 0; i < 80; i++) begin
        position[p] = push_paused(p, position[p], $urandom_range(2, 6), $urandom_range(0, 5), $urandom_range(1, 8));
        if ($urandom_range(0, 9) < 3 || position[p] >= line_address(region[p] + 56)) begin
          position[p] = line_address(region[p] + $urandom_range(0, 48), $urandom_range(0, 3));
        end
      end
    end
    wait_ports();
    block_crossing();

    // random traffic
    stop = cycle + 3000;
    while (cycle < stop) begin
      for (int p = 0; p < PORTS; p++) begin
        if (ahb_queue[p].size() < 4) begin
          position[p] = push_random_segment(p, region[p], position[p]);
        end
      end
      step();
    end
    wait_ports();
    error_cut_wrap();
  endtask

  // Program and erase with and without SUSPEND, against hits, misses, streams and held predictions
  task automatic run_invalidate();
    int sector;
    int region [PORTS];
    int line;
    int lines [PORTS];
    longint launch;
    version_t version;

    sector = 120;
    start_block();
    for (int p = 0; p < PORTS; p++) begin
      region[p] = sector_line(121 + p, 0);
      warm(p, sector_line(sector, 0), 64);
      warm(p, region[p], 64);
    end
    wait_ports();

    // hits elsewhere go on at full latency during the walk
    beats.delete();
    for (int p = 0; p < PORTS; p++) begin
      void'(push_chain(p, region[p], 64, 4, 500, 40));
    end
    step(40);
    plan_random(sector, 0, 64);
    program_without_suspend(sector);
    if (!ports_busy()) begin
      fail("bench: the hit streams ended before the INVALIDATE was accepted");
    end
    wait_ports();
    for (int p = 0; p < PORTS; p++) begin
      void'(push_chain(p, sector_line(sector, 0), 64, 0, 256, 41));
    end
    wait_ports();

    // a miss in another sector is not held up by the walk
    for (int offset = 0; offset < 12; offset++) begin
      wait_ports();
      wait_flash_quiet(20);
      plan_random(sector, 100 + 2 * offset, 1);
      program_without_suspend(sector, 0, 0);
      step(offset);
      beats.delete();
      void'(push_burst(offset % PORTS, line_address(fresh_line(130, 8)), SINGLE, 1, 0, 0, 42));
      wait_ports();
      wait_link();
      if (worst_latency(42) > MISS_LIMIT) begin
        fail($sformatf("a miss accepted %0d cycles after an INVALIDATE was offered took %0d cycles", offset + 1,
                       worst_latency(42)));
      end
    end

    // demands waiting through a suspend return the programmed data
    wait_ports();
    session_active = 1;
    send(SUSPEND_WORD);
    array_busy = 1;
    beats.delete();
    lines[0] = sector_line(sector, 200);
    lines[1] = sector_line(sector, 210);
    lines[2] = fresh_line(135, 5);
    void'(push_burst(0, line_address(lines[0], 1), SINGLE, 1, 0, 0, 43));
    void'(push_burst(1, line_address(lines[1], 2), SINGLE, 1, 0, 0, 43));
    void'(push_burst(2, line_address(lines[2], 3), SINGLE, 1, 0, 0, 44));
    void'(push_chain(3, region[3], 64, 4, 40, 45));
    step(150);
    plan_random(sector, 200, 20);
    apply_change(sector, 0);
    array_busy = 0;
    send(invalidate_word(sector));
    send(RESUME_WORD);
    session_active = 0;
    wait_ports();
    foreach (beats[i]) begin
      if (beats[i].tag == 43) begin
        version = latest_version(int'(beats[i].address[21:5]));
        if (beats[i].error || beats[i].data != version.data[64 * int'(beats[i].address[4:3]) +: 64]) begin
          fail($sformatf("port %0d demand for %06h waiting through the program returned old data", beats[i].port,
                         beats[i].address));
        end
      end
    end

    // predictions held across a program: IDLE, BUSY and another slave's transfers
    for (int p = 1; p < PORTS; p++) begin
      warm(p, sector_line(sector, 0), 64);
    end
    wait_ports();
    beats.delete();
    void'(push_paused(1, line_address(sector_line(sector, 20)), 3, 1, 400));
    void'(push_burst(1, line_address(sector_line(sector, 20), 3), INCR, 5, 0, 0, 46));
    void'(push_paused(2, line_address(sector_line(sector, 10)), 8, 0, 400, 47));
    void'(push_paused(3, line_address(sector_line(sector, 30)), 3, 2, 150));
    void'(push_burst(3, line_address(sector_line(sector, 30), 3), INCR, 5, 0, 0, 46));
    step(20);
    plan_random(sector, 0, 64);
    program_with_suspend(sector, 100);
    wait_ports();
    foreach (beats[i]) begin
      if ((beats[i].tag == 46 || (beats[i].tag == 47 && beats[i].address[5:3] == 3'd7))
          && beats[i].accepted <= invalidate_accepted_at[sector]) begin
        fail("bench: a paused burst resumed before the INVALIDATE was accepted");
      end
    end

    // a fill meets the invalidation of its sector
    for (int offset = 0; offset < 8; offset++) begin
      line = sector_line(sector, 300 + 3 * offset);
      wait_ports();
      wait_flash_quiet(20);
      void'(push_burst(0, line_address(line), SINGLE));
      wait_launch_of(line, 30, launch);
      if (launch < 0) begin
        fail($sformatf("bench: no flash read of line %05h", line));
      end
      step(offset);
      plan_random(sector, 300 + 3 * offset, 1);
      program_without_suspend(sector, 0, 0);
      wait_ports();
      wait_link();
      void'(push_burst(0, line_address(line), INCR4));
      void'(push_burst(1, line_address(line, 2), WRAP4));
      wait_ports();
    end

    // A write cut by the INVALIDATE must not go on later with the data of another line. Lines of
    // other sectors fill the buffers first, so the line's buffer is the only one emptied and the
    // next line to arrive takes it.
    for (int offset = 4; offset <= 10; offset++) begin
      wait_ports();
      wait_flash_quiet(20);
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 4; i++) begin
          void'(push_burst(p, line_address(fresh_line(130, 8)), SINGLE));
        end
      end
      wait_ports();
      step(10);
      line = sector_line(sector, 330 + 3 * offset);
      for (int p = 0; p < PORTS; p++) begin
        void'(push_burst(p, line_address(line), SINGLE));
      end
      wait_launch_of(line, 30, launch);
      if (launch < 0) begin
        fail($sformatf("bench: no flash read of line %05h", line));
      end
      step(offset);
      plan_random(sector, 330 + 3 * offset, 1);
      program_without_suspend(sector, 0, 0);
      wait_ports();
      wait_link();
      for (int p = 0; p < PORTS; p++) begin
        void'(push_burst(p, line_address(fresh_line(130, 8)), SINGLE));
        void'(push_burst(p, line_address(line), INCR4));
      end
      wait_ports();
    end

    // a stream through the sector while it is programmed
    void'(push_chain(3, sector_line(sector, 400), 64, 4, 256, 48));
    step(40);
    plan_random(sector, 400, 64);
    program_without_suspend(sector, 0);
    wait_ports();

    // back-to-back INVALIDATEs, one of an unused sector, one while suspended
    post(invalidate_word(sector));
    post(invalidate_word(250));
    wait_link();
    send(SUSPEND_WORD);
    send(invalidate_word(122));
    send(RESUME_WORD);

    for (int p = 0; p < PORTS; p++) begin
      void'(push_chain(p, sector_line(sector, 0), 64, 4, 300, 49));
      void'(push_chain(p, region[p], 64, 4, 100, 49));
    end
    wait_ports();

    // A walk must clear the sector's lines in exactly their own sets. Sector 140 is cached only in
    // sets whose bit 3 is 0 and sector 141 only in the others, and while one of them is walked,
    // every port streams hits on the lines of the other.
    for (int p = 0; p < PORTS; p++) begin
      for (int set = 0; set < SETS; set++) begin
        void'(push_burst(p, line_address(sector_line(140 + set / 8 % 2, set)), INCR4));
      end
    end
    mark_used(sector_line(140, 0), SETS);
    mark_used(sector_line(141, 0), SETS);
    wait_ports();
    for (int walked = 0; walked < 2; walked++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 16; i++) begin
          void'(push_chain(p, sector_line(141 - walked, 16 * (i % 4) + 8 * (1 - walked)), 8, 1, 32, 0));
        end
      end
      step(20);
      for (int set = 0; set < SETS; set++) begin
        if (set / 8 % 2 == walked) begin
          plan_random(140 + walked, set, 1);
        end
      end
      program_without_suspend(140 + walked);
      wait_ports();
      for (int p = 0; p < PORTS; p++) begin
        for (int set = 0; set < SETS; set++) begin
          if (set / 8 % 2 == walked) begin
            void'(push_burst(p, line_address(sector_line(140 + walked, set), p), SINGLE));
          end
        end
      end
      wait_ports();
    end

    demand_during_drain(sector);
    write_cut_during_check();
    walk_every_way();
    invalidate_timing();
  endtask

  // INVALIDATE offered W - 2 to W + 2 cycles after the launch of one line
  task automatic timed_invalidate(int port, int line, int sector, int offset, output longint launch,
                                  output longint offered, output longint moved);
    wait_ports();
    wait_link();
    wait_flash_quiet(20);
    void'(push_burst(port, line_address(line), SINGLE));
    wait_launch_of(line, 30, launch);
    if (launch < 0) begin
      fail($sformatf("bench: no flash read of line %05h", line));
      return;
    end
    step(wait_states - 3 + offset);
    post(invalidate_word(sector));
    step();
    offered = invalidate_blocked_from[sector] - 2;
    wait_link();
    moved = invalidate_accepted_at[sector];
  endtask

  // The word's delay from its offer is measured once on an idle flash, and no word may move sooner.
  // A read of the sector must hold ctl_invalidate until the cycle after its fill, which delays the
  // word by as much. A longer wait is not bounded here. The cache is disabled so that no cache
  // write takes a tag cycle from the walks.
  task automatic invalidate_timing();
    int sector;
    int line;
    int same;
    longint launch;
    longint offered;
    longint moved;
    longint idle_delay;
    longint expected;

    sector = 170;
    send(config_word(wait_states, 0));
    wait_ports();
    wait_flash_quiet(20);
    post(invalidate_word(sector));
    step();
    offered = invalidate_blocked_from[sector] - 2;
    wait_link();
    idle_delay = invalidate_accepted_at[sector] - offered;
    $display("INVALIDATE on an idle block moved %0d cycles after its offer", idle_delay);

    for (int trial = 0; trial < 20; trial++) begin
      same = trial % 2;
      line = same ? fresh_line(sector, 1) : fresh_line(172, 4);
      timed_invalidate(trial / 2 % PORTS, line, sector, trial / 2 % 5, launch, offered, moved);
      if (launch < 0) begin
        continue;
      end

      // ctl_invalidate rises at the earliest two edges after the offer, and with a read of the
      // sector at the edge after its fill, which is on the bus in cycle launch + W + 2
      expected = idle_delay;
      if (same && launch + wait_states + 3 - offered > 2) begin
        expected = idle_delay + launch + wait_states + 1 - offered;
      end
      if (moved - offered < expected) begin
        fail($sformatf("INVALIDATE of sector %0d offered %0d cycles after the launch of %05h moved after %0d cycles, at least %0d",
                       sector, offered - launch, line, moved - offered, expected));
      end
    end

    // A word still offered over a reset is first sampled at the end of the first cycle after
    // release, as if offered in that cycle, so the walks it starts must take their full time.
    post(invalidate_word(sector));
    step(30);
    reset_request = 1;
    step(4);
    reset_request = 0;
    step();
    while (in_reset) begin
      step();
    end
    wait_link();
    if (invalidate_accepted_at[sector] - release_cycle < idle_delay) begin
      fail($sformatf("INVALIDATE held over a reset moved %0d cycles after release, at least %0d",
                     invalidate_accepted_at[sector] - release_cycle, idle_delay));
    end
    send(config_word(wait_states));
  endtask

  // Line of a set in sector 142 or 143, by the parity of the set number
  function automatic int parity_line(int index);
    return sector_line(142 + $countones(index % SETS) % 2, index);
  endfunction

  // A walk must clear the sector's lines in every way of their own sets. After a reset each set
  // takes four lines and so holds one in every way, all of sector 142 in the sets with an even
  // number of ones in their set number and all of sector 143 in the others. Two sets whose numbers
  // differ in one bit then hold different sectors. After sector 142 is programmed and walked, its
  // lines must return the new data and the lines of sector 143 must still hit.
  task automatic walk_every_way();
    int line;
    int reread;
    longint moved;

    wait_ports();
    wait_link();
    start_block();

    // four lines in every set
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < 4 * SETS; index++) begin
        void'(push_burst(p, line_address(parity_line(index), p), SINGLE));
      end
    end
    mark_used(sector_line(142, 0), 4 * SETS);
    mark_used(sector_line(143, 0), 4 * SETS);
    wait_ports();

    // program and walk sector 142, then read every line again
    for (int index = 0; index < 4 * SETS; index++) begin
      if (parity_line(index) / SECTOR_LINES == 142) begin
        plan_random(142, index, 1);
      end
    end
    program_without_suspend(142);
    moved = invalidate_accepted_at[142];
    for (int p = 0; p < PORTS; p++) begin
      if (known_count(p) != 2 * SETS) begin
        fail($sformatf("bench: port %0d holds %0d lines of sector 143 for certain, expected %0d", p,
                       known_count(p), 2 * SETS));
      end
      for (int index = 0; index < 4 * SETS; index++) begin
        void'(push_burst(p, line_address(parity_line(index), 3 - p), SINGLE));
      end
    end
    wait_ports();

    // every line of sector 142 came from flash again
    reread = 0;
    for (int index = 0; index < 4 * SETS; index++) begin
      line = parity_line(index);
      if (line / SECTOR_LINES == 142 && reads_of(line, moved, cycle) > 0) begin
        reread++;
      end
    end
    $display("walk over every way: %0d of %0d lines of sector 142 read from flash again", reread, 2 * SETS);
    if (reread != 2 * SETS) begin
      fail($sformatf("%0d lines of sector 142 were not read from flash again after its INVALIDATE",
                     2 * SETS - reread));
    end
  endtask

  // Cache writes cut by an INVALIDATE while their tag check waits for another line's write. A stream
  // prefetches line L+2 of sector 170, a demand line of another sector is read, and L+2 is first read
  // 0 to 2 cycles after it, so that both lines owe writes at once. The INVALIDATE of sector 170 is sent
  // 0 to 3 cycles later and drops L+2's write. Two lines with an uncorrectable word, which owe no write,
  // then take emptied buffers, and a new line takes the last one. Every line must return its own words,
  // and L+2 must be read from flash again after the INVALIDATE has moved.
  task automatic write_cut_during_check();
    int port;
    int trial;
    int stream;
    int demand;
    int next;
    int faulty;
    longint moved;
    bit done;

    trial = 0;
    for (int delay = 0; delay < 3; delay++) begin
      for (int offset = 0; offset < 4; offset++) begin
        port = trial % PORTS;
        stream = sector_line(170, 8 * trial);
        demand = sector_line(171, 8 * trial);
        next = sector_line(172, 8 * trial);
        mark_used(stream, 6);
        wait_ports();
        wait_link();
        wait_flash_quiet(20);
        void'(push_burst(port, line_address(stream), SINGLE));
        void'(push_burst(port, line_address(stream + 1), SINGLE));
        wait_ports();
        step(40);

        beats.delete();
        void'(push_burst(port, line_address(demand), SINGLE, 1, 0, 0, 55));
        push_idle(port, delay);
        void'(push_burst(port, line_address(stream + 2), SINGLE));
        done = 0;
        while (!done) begin
          foreach (beats[i]) begin
            done |= (beats[i].tag == 55);
          end
          if (!done) begin
            step();
          end
        end
        step(delay + offset);
        post(invalidate_word(170));
        wait_ports();
        wait_link();
        moved = invalidate_accepted_at[170];

        for (int k = 0; k < 2; k++) begin
          faulty = sector_line(173, 16 * trial + 8 * k);
          initial_flips[faulty] = flip(flip('0, 0, 3 + k), 0, 30 + k);
          void'(push_burst(port, line_address(faulty, 1), SINGLE));
        end
        void'(push_burst(port, line_address(next), SINGLE));
        wait_ports();
        step(30);
        void'(push_burst(port, line_address(stream + 2), INCR4));
        void'(push_burst(port, line_address(next), INCR4));
        wait_ports();
        if (reads_of(stream + 2, moved, cycle) != 1) begin
          fail($sformatf("port %0d line %05h, whose write an INVALIDATE cut, was read %0d times after the word moved",
                         port, stream + 2, reads_of(stream + 2, moved, cycle)));
        end
        trial++;
      end
    end
    $display("cache writes cut during their tag check: %0d trials", trial);
  endtask

  // Model-checking finding M4. Another port misses on a line of the sector, and this port's read of it
  // is accepted at A = F + W - 1, so that its demand is loaded in the cycle in which the line is on the
  // fill bus, while the INVALIDATE of the sector drains. The port's next miss, in another sector, must
  // then meet the miss latency while the walk still runs.
  task automatic demand_during_drain(int sector);
    int port;
    int other;
    int line;
    int next;
    longint launch;
    beat_t joined;
    beat_t following;
    int found;

    for (int pair = 0; pair < 2; pair++) begin
      port = 2 * pair;
      other = port + 1;
      line = sector_line(sector, 480 + 4 * pair);
      next = fresh_line(160, 4);
      wait_ports();
      wait_link();
      wait_flash_quiet(20);
      beats.delete();
      void'(push_burst(other, line_address(line), SINGLE));
      wait_launch_of(line, 30, launch);
      if (launch < 0) begin
        fail($sformatf("bench: no flash read of line %05h", line));
        continue;
      end
      step(wait_states - 3);
      void'(push_burst(port, line_address(line, 1), SINGLE, 1, 0, 0, 53));
      void'(push_burst(port, line_address(next), SINGLE, 1, 0, 0, 54));
      plan_random(sector, 480 + 4 * pair, 1);
      program_without_suspend(sector, 0, 0);
      wait_ports();
      wait_link();

      found = 0;
      foreach (beats[i]) begin
        if (beats[i].tag == 53) begin
          joined = beats[i];
          found++;
        end
        if (beats[i].tag == 54) begin
          following = beats[i];
          found++;
        end
      end
      if (found != 2 || joined.accepted != launch + wait_states - 1) begin
        fail($sformatf("bench: M4 case on port %0d not set up (read of %05h launched at %0d)", port, line, launch));
        continue;
      end
      $display("M4 case port %0d: line %05h launched at %0d, read at A = %0d done at +%0d, next miss done at +%0d, INVALIDATE moved at +%0d",
               port, line, launch, joined.accepted, joined.completed - joined.accepted, following.completed - following.accepted,
               invalidate_accepted_at[sector] - joined.accepted);
      if (following.completed - following.accepted > MISS_LIMIT) begin
        fail($sformatf("port %0d miss at %06h after a demand met its line on the fill bus during a drain took %0d cycles",
                       port, following.address, following.completed - following.accepted));
      end
      if (following.completed >= invalidate_accepted_at[sector]) begin
        fail($sformatf("port %0d miss at %06h completed only after the INVALIDATE of sector %0d moved", port,
                       following.address, sector));
      end
    end
  endtask

  // Cache replacement in every set. Each round starts from an empty cache and streams four lines
  // into every set, then brings new lines into each set in a scattered order, so that they form no
  // stream. The first round checks that a new line never replaces either of the two lines of its
  // set used last, which holds for a tree pseudo-LRU as for true LRU: a hit on the set's first
  // line, a new line, a second hit once that line is written, and a second new line must leave the
  // first line and the first new line cached. The later rounds read the victim's old line a few
  // cycles after the new line has returned, while it is being written over, and the old line must
  // return its own words.
  task automatic cache_replacement();
    int base;
    int set;
    int previous;
    int order [SETS];
    longint from;

    for (int i = 0; i < SETS; i++) begin
      order[i] = (7 * i) % SETS;
    end

    for (int round = 0; round < 5; round++) begin
      start_block();
      base = sector_line(100 + round, 0);
      for (int p = 0; p < PORTS; p++) begin
        warm(p, base, 4 * SETS);
      end
      wait_ports();
      from = cycle;
      for (int i = 0; i < SETS + 4; i++) begin
        set = order[i % SETS];
        previous = order[(i + SETS - 4) % SETS];
        for (int p = 0; p < PORTS; p++) begin
          if (round == 0) begin
            if (i < SETS) begin
              void'(push_burst(p, line_address(base + set, 1), SINGLE));
              void'(push_burst(p, line_address(base + 5 * SETS + set), SINGLE));
              push_idle(p, 8);
              void'(push_burst(p, line_address(base + set, 2), SINGLE));
              void'(push_burst(p, line_address(base + 6 * SETS + set), SINGLE));
            end else begin
              void'(push_burst(p, line_address(base + 7 * SETS + set), SINGLE));
            end

            // the first new line of a set checked four sets later has left the buffers
            if (i >= 4) begin
              void'(push_burst(p, line_address(base + previous, 3), SINGLE));
              void'(push_burst(p, line_address(base + 5 * SETS + previous, 1), SINGLE));
            end
          end else if (i < SETS) begin
            void'(push_burst(p, line_address(base + 5 * SETS + set), SINGLE));
            push_idle(p, (i + round) % 4 + 1);
            void'(push_burst(p, line_address(base + set), SINGLE));
          end
        end
      end
      wait_ports();
      if (round == 0) begin
        for (int i = 0; i < SETS; i++) begin
          if (reads_of(base + i, from, cycle) != 0 || reads_of(base + 5 * SETS + i, from, cycle) != 1) begin
            fail($sformatf("set %0d replaced a line used last (line %05h read %0d times, line %05h %0d times)",
                           i, base + i, reads_of(base + i, from, cycle), base + 5 * SETS + i,
                           reads_of(base + 5 * SETS + i, from, cycle)));
          end
        end
      end
    end
    start_block();
  endtask

  // A full set gets a hit on its third line and then two new lines: a demand line, and a prefetched
  // line first read 0 to 7 cycles after the demand line's beat, so that its tag check falls at
  // different points of the demand line's cache write. Neither may replace the line hit or the
  // demand line, which are the two lines of the set used last when the prefetched line is written.
  task automatic replacement_after_hit();
    int port;
    int set;
    int lines [4];
    int demand;
    int stream;
    longint from;

    for (int trial = 0; trial < 16; trial++) begin
      port = trial % PORTS;
      set = 8 + trial;
      for (int k = 0; k < 4; k++) begin
        lines[k] = sector_line(64, SETS * k + set);
      end
      demand = sector_line(65, set);
      stream = sector_line(66, 2 * SETS * (trial / PORTS) + SETS + set - 2);
      mark_used(stream, 5);

      // four lines into the set, then out of the buffers
      wait_ports();
      wait_flash_quiet(20);
      for (int k = 0; k < 4; k++) begin
        void'(push_burst(port, line_address(lines[k]), SINGLE));
      end
      push_evictions(port, 67, 4);
      wait_ports();
      step(20);

      // a hit, a stream that prefetches a line of the set, and the demand line
      void'(push_burst(port, line_address(lines[2], 1), SINGLE));
      void'(push_burst(port, line_address(stream), SINGLE));
      void'(push_burst(port, line_address(stream + 1), SINGLE));
      wait_ports();
      step(40);
      from = cycle;
      void'(push_burst(port, line_address(demand), SINGLE));
      push_idle(port, trial % 8);
      void'(push_burst(port, line_address(stream + 2), SINGLE));
      wait_ports();
      step(20);

      void'(push_burst(port, line_address(lines[2], 2), SINGLE));
      void'(push_burst(port, line_address(demand, 3), SINGLE));
      wait_ports();
      if (reads_of(stream + 2, from, cycle) != 0) begin
        fail($sformatf("bench: line %05h was not prefetched before it was read", stream + 2));
      end
      if (reads_of(lines[2], from, cycle) != 0 || reads_of(demand, from, cycle) != 1) begin
        fail($sformatf("port %0d set %0d replaced a line used last (line %05h hit before, read %0d times; line %05h written before, read %0d times)",
                       port, set, lines[2], reads_of(lines[2], from, cycle), demand, reads_of(demand, from, cycle)));
      end
    end
    $display("replacement after a hit: 16 sets, the new lines read 0 to 7 cycles apart");
  endtask

  // Model-checking finding M3. A stream's prefetch of line L+2 launches at F and is captured at F+W+3.
  // A read of L+2 is accepted around A = F + W + 1, where the capture comes after the second
  // line-buffer compare. That beat must complete by A+5 from the buffer, a beat accepted later by A+4,
  // and one accepted earlier as a waiting beat two cycles after the capture, each with the one flash
  // read of L+2.
  task automatic capture_after_compare();
    int port;
    int line;
    longint limit;
    longint launch;
    longint from;
    beat_t beat;
    int found;
    int proper;

    proper = 0;
    for (int trial = 0; trial < 8; trial++) begin
      port = trial % PORTS;
      line = sector_line(110 + trial, 16);
      mark_used(line, 8);
      wait_ports();
      wait_flash_quiet(20);
      beats.delete();
      from = cycle;
      void'(push_burst(port, line_address(line), SINGLE));
      void'(push_burst(port, line_address(line + 1), SINGLE));
      wait_launch_of(line + 2, 60, launch);
      if (launch < 0) begin
        fail($sformatf("bench: no prefetch of line %05h", line + 2));
        continue;
      end
      step(wait_states - 2 + trial / 2);
      void'(push_burst(port, line_address(line + 2, 1), SINGLE, 1, 0, 0, 52));
      wait_ports();
      step(20);

      found = 0;
      foreach (beats[i]) begin
        if (beats[i].tag == 52) begin
          beat = beats[i];
          found = 1;
        end
      end
      if (found == 0) begin
        fail($sformatf("bench: the read of line %05h did not complete", line + 2));
        continue;
      end
      if (beat.accepted == launch + wait_states + 1) begin
        limit = beat.accepted + 5;
        proper++;
      end else begin
        limit = (beat.accepted + 4 > launch + wait_states + 5) ? beat.accepted + 4 : launch + wait_states + 5;
      end
      $display("M3 case port %0d: line %05h launched at F = %0d, read at A = F + W + %0d, done at A+%0d", port, line + 2,
               launch, beat.accepted - launch - wait_states, beat.completed - beat.accepted);
      if (beat.completed > limit) begin
        fail($sformatf("port %0d read of %06h accepted at F + W + %0d took %0d cycles, expected completion by A+%0d",
                       port, beat.address, beat.accepted - launch - wait_states, beat.completed - beat.accepted,
                       limit - beat.accepted));
      end
      if (reads_of(line + 2, from, cycle) != 1) begin
        fail($sformatf("line %05h captured around its lookup was read %0d times", line + 2,
                       reads_of(line + 2, from, cycle)));
      end
    end
    if (proper == 0) begin
      fail("bench: no read of a prefetched line was accepted at F + W + 1");
    end
  endtask

  // Line-buffer reuse against a matched lookup, and cached lines under outstanding prefetches
  task automatic run_buffers();
    int lines [PORTS];
    int order [$];
    int counts [PORTS];
    int rounds [$];
    bit served [PORTS];
    longint from;
    int first;
    int target;
    int base;
    int port;
    int offset;
    int found;
    longint launch;
    int prefetched;
    logic [21:0] position;

    start_block();
    cache_replacement();
    replacement_after_hit();
    capture_after_compare();
    start_block();

    // no prefetch is raised for a line that a buffer holds
    for (int p = 0; p < PORTS; p++) begin
      lines[p] = sector_line(116 + p, 8);
    end
    from = cycle;
    for (int p = 0; p < PORTS; p++) begin
      void'(push_burst(p, line_address(lines[p] + 2, 1), SINGLE));
    end
    wait_ports();
    for (int p = 0; p < PORTS; p++) begin
      void'(push_burst(p, line_address(lines[p]), INCR8));
    end
    wait_ports();
    step(60);
    for (int p = 0; p < PORTS; p++) begin
      if (reads_of(lines[p] + 2, from, cycle) != 1) begin
        fail($sformatf("port %0d line %05h, held in a buffer when its stream was detected, was read %0d times", p,
                       lines[p] + 2, reads_of(lines[p] + 2, from, cycle)));
      end
    end

    // prefetches of four ports are launched in round-robin order
    for (int trial = 0; trial < 2; trial++) begin
      wait_ports();
      wait_flash_quiet(20);
      from = cycle;
      for (int p = 0; p < PORTS; p++) begin
        lines[p] = sector_line(124 + p, 64 * trial);
        void'(push_burst(p, line_address(lines[p]), INCR8));
      end
      wait_ports();
      step(80);

      // each port keeps prefetches queued, so every round of four launches serves each port once
      order.delete();
      counts = '{default: 0};
      foreach (flash_reads[i]) begin
        for (int p = 0; p < PORTS; p++) begin
          if (flash_reads[i].launch >= from && flash_reads[i].line >= lines[p] + 2
              && flash_reads[i].line < lines[p] + 8) begin
            order.push_back(p);
            counts[p]++;
          end
        end
      end
      rounds = counts.min();
      if (rounds[0] < 2) begin
        fail($sformatf("bench: the streams of trial %0d launched only %0d prefetches on one port", trial, rounds[0]));
      end
      for (int r = 0; r < rounds[0]; r++) begin
        served = '{default: 0};
        for (int i = 0; i < PORTS; i++) begin
          if (served[order[PORTS * r + i]]) begin
            fail($sformatf("port %0d got two prefetch launches in round %0d of trial %0d", order[PORTS * r + i], r,
                           trial));
          end
          served[order[PORTS * r + i]] = 1;
        end
      end
    end

    // a prefetch fill arrives while a lookup has matched a buffer of a cached line
    found = 0;
    for (int trial = 0; trial < 48; trial++) begin
      port = trial % PORTS;
      offset = (trial / PORTS) % 6;
      first = sector_line(150 + trial / PORTS, 8 * (trial / PORTS));
      target = first + trial / 24;
      wait_ports();
      wait_flash_quiet(20);
      void'(push_burst(port, line_address(first), INCR8));
      wait_ports();

      launch = -1;
      prefetched = -1;
      for (int i = 0; i < 60 && launch < 0; i++) begin
        if (flash_reads.size() > 0 && flash_reads[flash_reads.size() - 1].launch == cycle
            && flash_reads[flash_reads.size() - 1].line >= first + 2
            && flash_reads[flash_reads.size() - 1].line <= first + 6) begin
          launch = cycle;
          prefetched = flash_reads[flash_reads.size() - 1].line;
        end else begin
          step();
        end
      end
      if (launch < 0) begin
        continue;
      end
      found++;

      // the fill reaches the buffers about seven cycles after its launch
      step(5 - offset);
      void'(push_burst(port, line_address(target, $urandom_range(0, 3)), SINGLE));
      void'(push_burst(port, line_address(target, 0), INCR4));
      void'(push_burst(port, line_address(prefetched, 0), INCR4));
      wait_ports();
    end
    $display("%0d of 48 trials had a prefetch fill arriving around the lookup", found);
    if (found == 0) begin
      fail("bench: no prefetch followed the misses on two consecutive lines");
    end

    // no fill of a stream finds every buffer waiting, which would drop it and read the line again
    for (int together = 0; together < 2; together++) begin
      wait_ports();
      wait_flash_quiet(20);
      from = cycle;
      for (int p = 0; p < PORTS; p++) begin
        if (together == 1 || p == 0) begin
          base = sector_line(196 + p, 64 * together);
          mark_used(base, 48);
          warm(p, base, 40);
          if (together == 0) begin
            wait_ports();
            for (int q = 1; q < PORTS; q++) begin
              base = sector_line(196 + q, 0);
              mark_used(base, 48);
              warm(q, base, 40);
              wait_ports();
            end
          end
        end
      end
      wait_ports();

      // port 0 leaves for a new stream while the old one's last requests still wait
      base = sector_line(196, 64 * together + 256);
      mark_used(base, 12);
      warm(0, base, 8);
      wait_ports();
      wait_flash_quiet(20);

      for (int p = 0; p < PORTS; p++) begin
        base = sector_line(196 + p, 64 * together);
        for (int line = base; line < base + 40; line++) begin
          if (reads_of(line, from, cycle) != 1) begin
            fail($sformatf("port %0d streamed line %05h was read %0d times", p, line, reads_of(line, from, cycle)));
          end
        end

        // Reading line base+39 keeps the next three requested, and requests stay when the stream
        // ends, so each of them is fetched once although no beat reads it.
        for (int line = base + 40; line < base + 43; line++) begin
          if (reads_of(line, from, cycle) != 1) begin
            fail($sformatf("port %0d line %05h ahead of its stream was read %0d times", p, line,
                           reads_of(line, from, cycle)));
          end
        end
      end
    end

    // demands catch up with their own prefetches and with another port's
    for (int trial = 0; trial < 8; trial++) begin
      base = sector_line(185 + trial, 0);
      mark_used(base, 40);
      wait_ports();
      beats.delete();
      position = line_address(base);
      for (int i = 0; i < 2; i++) begin
        position = push_burst(0, position, INCR16);
      end
      void'(push_burst(0, line_address(base + 10 + trial % 3), INCR4));
      push_idle(1, 10 + 3 * trial);
      void'(push_burst(1, line_address(base + 12, trial % 4), SINGLE, 1, 0, 0, 51));
      void'(push_burst(1, line_address(base + 9, 0), INCR4, 1, 0, 0, 51));
      wait_ports();
      if (worst_latency(51) > CONTENDED_LIMIT) begin
        fail($sformatf("a demand meeting another port's stream took %0d cycles", worst_latency(51)));
      end
    end
  endtask

  // MBIST with traffic, the figure, and cache writes cut by MBIST entry
  task automatic run_mbist();
    int cycles;
    int figure_cycles;
    int line;
    longint launch;
    longint entered;

    start_block();
    for (int p = 0; p < PORTS; p++) begin
      warm(p, sector_line(0, 0), 128);
    end
    wait_ports();

    // entry with beats in their data phase
    beats.delete();
    for (int p = 0; p < PORTS; p++) begin
      void'(push_chain(p, sector_line(0, 0), 128, 4, 400, 60));
    end
    void'(push_burst(3, line_address(fresh_line(3, 4)), SINGLE, 1, 0, 0, 61));
    step(30);
    mbist_run(figure_cycles);
    entered = mbist_rise;
    wait_ports();
    foreach (beats[i]) begin
      if (!beats[i].write && beats[i].completed > entered + 6 && beats[i].completed <= mbist_fall) begin
        fail($sformatf("port %0d beat at %06h completed during MBIST", beats[i].port, beats[i].address));
      end
    end
    figure("mbist_cycles", figure_cycles);
    if (figure_cycles >= 40000) begin
      fail($sformatf("MBIST took %0d cycles", figure_cycles));
    end

    // every line is read again after exit, first from flash and then from the cache
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(push_chain(p, sector_line(0, 0), 128, 1, 512, 62));
      end
      wait_ports();
    end

    // a cache write cut by MBIST entry must not leave its line valid
    for (int offset = -2; offset <= 3; offset++) begin
      wait_ports();
      wait_flash_quiet(20);
      line = fresh_line(2, 1);
      void'(push_burst(0, line_address(line), SINGLE));
      wait_launch_of(line, 20, launch);
      if (launch < 0) begin
        fail($sformatf("bench: no flash read of line %05h", line));
      end
      step(6 + offset);
      mbist_run(cycles, 4);
      if (cycles >= 40000) begin
        fail($sformatf("MBIST took %0d cycles", cycles));
      end
      for (int p = 0; p < PORTS; p++) begin
        void'(push_burst(p, line_address(line), INCR4));
        void'(push_burst(p, line_address(line, 2), WRAP4));
      end
      wait_ports();
    end
  endtask

  // Resets in mid-traffic on every interface, each followed by accesses in the first cycles after release
  task automatic reset_traffic(logic [3:0] busy, int region [PORTS]);
    int choice;
    for (int p = 0; p < PORTS; p++) begin
      if (busy[p]) begin
        for (int i = 0; i < 6; i++) begin
          choice = $urandom_range(0, 9);
          if (choice < 5) begin
            void'(push_burst(p, line_address(region[p] + $urandom_range(0, 60)), INCR4));
          end else if (choice < 8) begin
            void'(push_burst(p, line_address(fresh_line(30, 20), $urandom_range(0, 3)), WRAP4, 1, 0, 20));
          end else begin
            void'(push_burst(p, line_address(region[p] + $urandom_range(0, 60), 1), SINGLE, 1, 1));
          end
        end
      end
    end
  endtask

  // One reset with two ports in mid-traffic and two idle; the idle ones access at
  // fixed edges after rst_n rises, where the first two fall in the synchronized reset.
  task automatic reset_event(int event_index, int duration, int region [PORTS]);
    logic [3:0] quiet;
    int quiet_ports [2];
    int offsets [2];
    longint released;
    longint launch;
    bit found;
    logic [21:0] address [2];

    quiet = (event_index % 2 == 0) ? 4'b1100 : 4'b0011;
    quiet_ports[0] = (event_index % 2 == 0) ? 2 : 0;
    quiet_ports[1] = quiet_ports[0] + 1;
    offsets[0] = 3;
    offsets[1] = 1 + (event_index % 4);
    if (offsets[1] == 3) begin
      offsets[1] = 4;
    end
    wait_ports(quiet);
    for (int q = 0; q < 2; q++) begin
      address[q] = line_address(region[quiet_ports[q]] + $urandom_range(0, 60), $urandom_range(0, 3));
    end

    // The flash port leaves reset with a discarded read whose address is line 0, so one
    // of the quiet ports reads line 0, which must not be merged with that read.
    address[event_index % 2] = '0;
    reset_traffic(~quiet, region);

    // the interface in mid-transfer
    case (event_index % 8)
      1, 7: begin
        launch = -1;
        for (int i = 0; i < 60 && launch < 0; i++) begin
          if (flash_reads.size() > 0 && flash_reads[flash_reads.size() - 1].launch == cycle) begin
            launch = cycle;
          end else begin
            step();
          end
        end
      end
      2: begin
        step(6);
        post(SUSPEND_WORD);
      end
      3: begin
        plan_random(26, 0, 4);
        program_without_suspend(26, 1, 0);
        step(20);
      end
      6, 4: begin
        void'(push_burst(quiet_ports[0] ^ 2, line_address(region[quiet_ports[0] ^ 2], 1), SINGLE, 1, 1));
      end
      default: begin
        step($urandom_range(5, 30));
      end
    endcase
    step(event_index % 3);

    $display("reset event %0d: rst_n low from cycle %0d for %0d cycles", event_index, cycle + 1, duration);
    reset_request = 1;
    step(duration);
    reset_request = 0;
    released = cycle + 1;
    for (int o = 1; o <= 4; o++) begin
      for (int q = 0; q < 2; q++) begin
        if (offsets[q] == o) begin
          void'(push_burst(quiet_ports[q], address[q], SINGLE));
        end
      end
      if (o < 4) begin
        step();
      end
    end
    step(40);
    wait_ports();
    wait_link();

    found = 0;
    foreach (beats[i]) begin
      if (beats[i].port == quiet_ports[0] && beats[i].accepted == released + 3) begin
        found = 1;
        if (beats[i].error) begin
          fail($sformatf("port %0d access in the first cycle after release got ERROR", quiet_ports[0]));
        end
      end
    end
    if (!found) begin
      fail($sformatf("bench: port %0d access was not accepted in the first cycle after release", quiet_ports[0]));
    end
    beats.delete();
  endtask

  // Test mode with scan_en low runs the block on scan_clk and resets it straight from rst_n. The
  // SRAMs stay disabled there, so the sequencer keeps the cache off and every read is served from
  // flash through the line buffers.
  task automatic test_mode_traffic(int region [PORTS]);
    longint first;
    bit found;

    wait_ports();
    wait_link();
    wait_flash_quiet(20);
    desired_config = config_word(4, 0);
    test_request = 1;
    step(2);
    reset_request = 1;
    step(2);
    reset_request = 0;
    step(2);
    while (suspended || link_busy) begin
      step();
    end

    // resets in mid-traffic, with line 0 read in the first cycle after release
    for (int round = 0; round < 3; round++) begin
      reset_traffic(4'b0011, region);
      for (int p = 0; p < 2; p++) begin
        void'(push_burst(p, line_address(sector_line(28, 4 * round + p)), INCR4));
      end
      step(12 + 3 * round);
      $display("reset in test mode: rst_n low from cycle %0d", cycle + 1);
      reset_request = 1;
      step(2);
      reset_request = 0;
      first = cycle + 2;
      void'(push_burst(2, '0, SINGLE));
      void'(push_burst(3, line_address(fresh_line(30, 20), 1), SINGLE));
      step(10);
      wait_ports();
      wait_link();
      found = 0;
      foreach (beats[i]) begin
        if (beats[i].port == 2 && beats[i].accepted == first) begin
          found = 1;
          if (beats[i].error) begin
            fail("port 2 access in the first cycle after a reset in test mode got ERROR");
          end
        end
      end
      if (!found) begin
        fail("bench: port 2 access was not accepted in the first cycle after a reset in test mode");
      end
      beats.delete();
    end

    // a program: lines held in the buffers return the new data once the INVALIDATE has moved
    for (int p = 0; p < PORTS; p++) begin
      void'(push_burst(p, line_address(sector_line(28, 40 + 2 * p)), INCR4));
    end
    wait_ports();
    plan_random(28, 40, 8);
    program_without_suspend(28);
    for (int p = 0; p < PORTS; p++) begin
      void'(push_burst(p, line_address(sector_line(28, 40 + 2 * p), 2), SINGLE));
    end
    wait_ports();

    // leave test mode in reset
    desired_config = config_word(4);
    reset_request = 1;
    step(4);
    test_request = 0;
    step(4);
    reset_request = 0;
    step(4);
    while (suspended || link_busy) begin
      step();
    end
  endtask

  task automatic run_reset();
    int region [PORTS];
    int durations [9] = '{2, 3, 2, 8, 20, 4, 2, 3, 5};
    int low_cycles [2] = '{4, 2};
    int reset_after [2] = '{300, 2};
    int guard;

    start_block();
    for (int p = 0; p < PORTS; p++) begin
      region[p] = sector_line(20 + p, 0);
      warm(p, region[p], 64);
    end
    wait_ports();
    foreach (durations[i]) begin
      reset_event(i, durations[i], region);
    end

    // resets while every port streams hits, so that beats complete at the edge that enters reset
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        warm(p, region[p], 16);
      end
      wait_ports();
      for (int p = 0; p < PORTS; p++) begin
        void'(push_chain(p, region[p], 16, 1, 160, 0));
      end
      step(30 + i);
      $display("reset during hit streams: rst_n low from cycle %0d", cycle + 1);
      reset_request = 1;
      step(2 + i % 2);
      reset_request = 0;
      step(10);
      wait_ports();
      wait_link();
    end

    // a reset during an erase leaves the block suspended
    wait_ports();
    fork
      begin
        plan_random(27, 0, 8);
        program_with_suspend(27, 400);
      end
    join_none
    step(100);
    for (int p = 0; p < PORTS; p++) begin
      void'(push_burst(p, line_address(sector_line(27, 2 * p)), SINGLE));
      void'(push_burst(p, line_address(fresh_line(30, 20)), SINGLE));
    end
    step(30);
    $display("reset during an erase: rst_n low from cycle %0d", cycle + 1);
    reset_request = 1;
    step(5);
    reset_request = 0;
    step(10);
    for (int p = 0; p < PORTS; p++) begin
      void'(push_burst(p, line_address(sector_line(27, 2 * p), 1), SINGLE));
    end
    while (session_active) begin
      step();
    end
    wait_ports();

    // a short spell in test mode, then a reset and traffic again
    checking = 0;
    test_request = 1;
    for (int i = 0; i < 200; i++) begin
      scan_request = (i % 40) < 30;
      step();
    end
    scan_request = 0;
    test_request = 0;
    step(5);
    reset_request = 1;
    while (!in_reset) begin
      step();
    end
    checking = 1;
    step(6);
    reset_request = 0;
    step(4);
    while (suspended || link_busy) begin
      step();
    end
    for (int p = 0; p < PORTS; p++) begin
      void'(push_chain(p, region[p], 64, 4, 200, 0));
    end
    wait_ports();
    test_mode_traffic(region);

    // Resets during MBIST, one in mid-run and one as short as allowed during its entry. A new run
    // starts after release as if mbist_en had risen in the first cycle after it.
    foreach (low_cycles[i]) begin
      mbist_request = 1;
      reset_traffic(4'b1111, region);
      step(reset_after[i]);
      $display("reset during MBIST: rst_n low from cycle %0d for %0d cycles", cycle + 1, low_cycles[i]);
      reset_request = 1;
      step(low_cycles[i]);
      reset_request = 0;
      step(10);
      guard = 0;
      while (mbist_done_pin !== 1'b1 && guard < 45000) begin
        step();
        guard++;
      end
      if (mbist_pass_pin !== 20'hfffff) begin
        fail($sformatf("after a reset during MBIST, mbist_done %b mbist_pass %05h", mbist_done_pin, mbist_pass_pin));
      end
      if (cycle - release_cycle != MBIST_CYCLES) begin
        fail($sformatf("mbist_done rose %0d cycles after a reset during MBIST ended, expected %0d",
                       cycle - release_cycle, MBIST_CYCLES));
      end
      mbist_request = 0;
      step(25);
      wait_ports();
      wait_link();
      for (int p = 0; p < PORTS; p++) begin
        void'(push_chain(p, region[p], 64, 4, 100, 0));
      end
      wait_ports();
    end
  endtask

  // Wait states changed with reads in flight, cache and prefetch disabled, unknown opcodes
  task automatic run_config();
    int line;
    int lines [8];
    int waits [10] = '{0, 1, 2, 3, 5, 7, 10, 15, 6, 4};
    int cached [8];
    int port;
    longint from;
    longint accepted;
    bit early;

    start_block();

    // CONFIG lowers or raises the wait states while a read is in the array
    for (int i = 0; i < 12; i++) begin
      wait_ports();
      wait_flash_quiet(40);
      send(config_word((i < 6) ? 15 : 4));
      line = fresh_line(50, 10);
      void'(push_burst(i % PORTS, line_address(line), INCR4));
      step(i % 6);
      post(config_word((i < 6) ? 4 : 15));
      void'(push_burst((i + 1) % PORTS, line_address(fresh_line(50, 10)), SINGLE));
      wait_ports();
      wait_link();
    end
    send(config_word(4));

    // every wait-state count, with a lone miss completing at A+9+W
    foreach (waits[i]) begin
      wait_ports();
      wait_flash_quiet(40);
      send(config_word(waits[i]));
      port = i % PORTS;
      beats.delete();
      void'(push_burst(port, line_address(fresh_line(52, 10), i % 4), SINGLE, 1, 0, 0, 71));
      wait_ports();
      if (worst_latency(71) > 9 + waits[i]) begin
        fail($sformatf("a lone miss at %0d wait states took %0d cycles", waits[i], worst_latency(71)));
      end
      for (int k = 0; k < 3; k++) begin
        void'(push_burst((port + k) % PORTS, line_address(fresh_line(52, 10), k), SINGLE));
      end
      line = sector_line(54 + i, 0);
      mark_used(line, 30);
      warm(port, line, 24);
      wait_ports();
    end

    // cache disabled: lookups miss and valid bits are kept
    port = 1;
    for (int i = 0; i < 8; i++) begin
      cached[i] = sector_line(70, 8 * i);
      void'(push_burst(port, line_address(cached[i]), INCR4));
    end
    mark_used(sector_line(70, 0), 64);
    push_evictions(port, 72, 8);
    wait_ports();
    send(config_word(4, 0));
    for (int i = 0; i < 4; i++) begin
      from = cycle;
      void'(push_burst(port, line_address(cached[i], 1), SINGLE));
      wait_ports();
      if (reads_of(cached[i], from, cycle) != 1) begin
        fail($sformatf("with the cache disabled, a cached line %05h was not read from flash", cached[i]));
      end
    end
    for (int i = 0; i < 8; i++) begin
      lines[i] = fresh_line(74, 2);
      void'(push_burst(port, line_address(lines[i]), INCR4));
      void'(push_burst(port, line_address(lines[i], 2), SINGLE));
    end
    wait_ports();
    send(config_word(4, 1));
    push_evictions(port, 76, 8);
    wait_ports();
    beats.delete();
    for (int i = 4; i < 8; i++) begin
      from = cycle;
      void'(push_burst(port, line_address(cached[i], 2), SINGLE, 1, 0, 0, 70));
      wait_ports();
      if (reads_of(cached[i], from, cycle) != 0) begin
        fail($sformatf("line %05h cached before the cache was disabled was read from flash after", cached[i]));
      end
    end
    if (worst_latency(70) > HIT_LIMIT) begin
      fail($sformatf("a line kept valid through the disabled cache took %0d cycles", worst_latency(70)));
    end
    for (int i = 0; i < 8; i++) begin
      from = cycle;
      void'(push_burst(port, line_address(lines[i], 3), SINGLE));
      wait_ports();
      if (reads_of(lines[i], from, cycle) != 1) begin
        fail($sformatf("line %05h that arrived with the cache disabled was found in the cache", lines[i]));
      end
    end

    // prefetch disabled on one port only
    for (int run = 0; run < 2; run++) begin
      wait_ports();
      wait_flash_quiet(20);
      send(config_word(4, 1, (run == 0) ? 4'b1011 : 4'b1111));
      line = sector_line(80 + run, 0);
      mark_used(line, 40);
      beats.delete();
      from = cycle;
      warm(2, line, 32);
      wait_ports();
      early = 0;
      foreach (flash_reads[i]) begin
        if (flash_reads[i].launch >= from) begin
          accepted = -1;
          foreach (beats[b]) begin
            if (int'(beats[b].address[21:5]) == flash_reads[i].line && accepted < 0) begin
              accepted = beats[b].accepted;
            end
          end
          if (accepted < 0 || accepted > flash_reads[i].launch) begin
            early = 1;
          end
        end
      end
      if (run == 0 && early) begin
        fail("port 2 prefetched with its prefetch disabled");
      end
      if (run == 1 && !early) begin
        fail("port 2 never prefetched while streaming with prefetch enabled");
      end
    end

    // words with other opcodes are taken and ignored
    for (int i = 0; i < 12; i++) begin
      post({4'((i < 1) ? 0 : 4 + i), 28'($urandom) & 28'hfff_ff00});
      void'(push_burst(i % PORTS, line_address(fresh_line(84, 4)), SINGLE));
      void'(push_burst((i + 2) % PORTS, line_address(fresh_line(84, 4)), SINGLE));
      wait_ports();
      wait_link();
    end
    send(config_word(4));

    buffers_without_writes();
  endtask

  // Model-checking findings M1 and M2. A port reads new lines one at a time, more than the six line
  // buffers that the specification allows, in three rounds: lines with an uncorrectable word and
  // prefetch disabled on the port (M1), clean lines with the cache and prefetch disabled (M1), and
  // clean lines with the cache disabled (M2). None of these lines owes a cache write, so every buffer
  // can be reused and each miss completes within the miss latency with one flash read.
  task automatic buffers_without_writes();
    int port;
    int line;
    int limit;
    int worst;
    longint from;
    bit bad;
    string names [3] = '{"M1 case, uncorrectable lines", "M1 case, cache disabled", "M2 case, cache disabled"};

    port = 2;
    for (int round = 0; round < 3; round++) begin
      wait_ports();
      send(config_word(4, round == 0, (round < 2) ? 4'b1011 : 4'b1111));
      worst = 0;
      for (int i = 0; i <= MAX_LINE_BUFFERS; i++) begin
        line = sector_line(86 + round, 8 * i);
        bad = (round == 0 && i < MAX_LINE_BUFFERS);
        if (bad) begin
          initial_flips[line] = flip(flip('0, 0, 5 + i), 0, 40 + i);
        end
        mark_used(line, 1);
        wait_ports();
        wait_flash_quiet(20);
        beats.delete();
        from = cycle;
        void'(push_burst(port, line_address(line), SINGLE, 1, 0, 0, 72));
        wait_ports();
        limit = bad ? MISS_LIMIT + 1 : MISS_LIMIT;
        worst = max_of(worst, worst_latency(72));
        if (tagged_beats(72) != 1 || worst_latency(72) > limit) begin
          fail($sformatf("port %0d miss %0d of %05h in the %s took %0d cycles, expected at most %0d", port, i, line,
                         names[round], worst_latency(72), limit));
        end
        if (reads_of(line, from, cycle) != 1) begin
          fail($sformatf("port %0d line %05h in the %s was read %0d times", port, line, names[round],
                         reads_of(line, from, cycle)));
        end
      end
      $display("%s: %0d misses on port %0d, worst %0d cycles", names[round], MAX_LINE_BUFFERS + 1, port, worst);
    end
    send(config_word(4));
  endtask

  // A sustained mix for power: three CPU ports in loops with branches out while
  // the DMA streams, then the CPU ports missing on every access, then programs
  task automatic run_workload();
    int hot [PORTS];
    int counts [PORTS];
    int tag;
    logic [21:0] position;
    int dma;
    longint begin_cycle;
    bit invalidated;
    bit programmed;

    start_block();
    begin_cycle = cycle;
    for (int p = 0; p < 3; p++) begin
      hot[p] = sector_line(180 + p, 0);
    end
    dma = sector_line(190, 0);
    mark_used(dma, 4096);
    invalidated = 0;
    programmed = 0;
    beats.delete();
    while (cycle < begin_cycle + 5000) begin
      tag = (cycle >= begin_cycle + 1800 && cycle < begin_cycle + 3300) ? 80 : 0;
      for (int p = 0; p < 3; p++) begin
        if (ahb_queue[p].size() < 4) begin
          if (tag == 80) begin
            push_idle(p, $urandom_range(0, 2));
            void'(push_burst(p, line_address(fresh_line(200, 40), $urandom_range(0, 3)), SINGLE, 1, 0, 0, tag));
          end else if ($urandom_range(0, 19) == 0) begin
            position = line_address(fresh_line(200, 40));
            for (int i = 0; i < 3; i++) begin
              position = push_burst(p, position, INCR4);
            end
          end else begin
            void'(push_chain(p, hot[p] + 4 * $urandom_range(0, 6), 8, 4, $urandom_range(8, 24), 0));
          end
        end
      end
      if (ahb_queue[3].size() < 4) begin
        for (int i = 0; i < 4; i++) begin
          void'(push_burst(3, line_address(dma), INCR16, 1, 0, 0, tag));
          dma += 4;
        end
        if (tag == 0) begin
          push_idle(3, $urandom_range(0, 20));
        end
      end
      if (!invalidated && cycle > begin_cycle + 3600) begin
        invalidated = 1;
        post(invalidate_word(190));
      end
      if (!programmed && cycle > begin_cycle + 4200) begin
        programmed = 1;
        fork
          begin
            plan_random(181, 0, 16);
            program_with_suspend(181, 80);
          end
        join_none
      end
      step();
    end
    wait_ports();
    while (session_active || link_busy) begin
      step();
    end

    // three ports kept missing while the fourth streamed
    for (int p = 0; p < PORTS; p++) begin
      counts[p] = 0;
    end
    foreach (beats[i]) begin
      if (beats[i].tag == 80) begin
        counts[beats[i].port]++;
        if (beats[i].completed - beats[i].accepted > CONTENDED_LIMIT) begin
          fail($sformatf("port %0d beat at %06h took %0d cycles while three ports missed beside a stream",
                         beats[i].port, beats[i].address, beats[i].completed - beats[i].accepted));
        end
      end
    end
    $display("while the DMA streamed, ports 0 to 2 completed %0d, %0d and %0d misses and the DMA %0d beats",
             counts[0], counts[1], counts[2], counts[3]);
    for (int p = 0; p < PORTS; p++) begin
      if (counts[p] < 20) begin
        fail($sformatf("port %0d completed only %0d beats while three ports missed beside a stream", p, counts[p]));
      end
    end
    figure("cycles", real'(cycle - begin_cycle));
  endtask

  // SUSPEND offered in the first cycle after a reset that cut off a read. The block abandons the read,
  // but the array keeps it until its capture edge, so the SUSPEND must not move before that edge.
  task automatic run_suspend_after_reset();
    int waits [4] = '{15, 11, 7, 3};
    int port;
    int line;
    int cases;
    int misses;
    longint from;
    longint launch;
    longint moved;
    longint capture;

    start_block();
    cases = 0;
    misses = 0;
    foreach (waits[w]) begin
      desired_config = config_word(waits[w]);
      for (int start = 1; start <= 3; start++) begin
        for (int low = 2; low <= 3; low++) begin
          wait_ports();
          wait_link();
          wait_flash_quiet(20);
          send(config_word(waits[w]));
          from = cycle;
          port = cases % PORTS;
          cases++;
          line = fresh_line(90, 4);
          void'(push_burst(port, line_address(line), SINGLE));
          wait_launch_of(line, 40, launch);
          if (launch < 0) begin
            fail($sformatf("bench: no flash read of line %05h", line));
            continue;
          end

          // rst_n low from launch + start, SUSPEND offered in the first cycle after release
          step(start - 1);
          suspend_at_release = 1;
          suspend_moved_at = -1;
          reset_request = 1;
          step(low);
          reset_request = 0;
          while (release_cycle < launch || in_reset) begin
            step();
          end
          while (suspend_moved_at < 0 && cycle < release_cycle + 60) begin
            step();
          end
          moved = suspend_moved_at;
          if (suspend_offered_at != release_cycle) begin
            fail($sformatf("bench: SUSPEND offered %0d cycles after the first cycle after release",
                           suspend_offered_at - release_cycle));
          end
          if (moved < 0) begin
            fail("bench: the SUSPEND after release never moved");
            continue;
          end

          // no read of the array model, cut off or not, between its launch and its capture edge
          foreach (flash_reads[i]) begin
            capture = flash_reads[i].launch + flash_reads[i].wait_low + 1;
            if (flash_reads[i].launch >= from && flash_reads[i].launch < moved && moved < capture) begin
              misses++;
              fail($sformatf("SUSPEND moved at F+%0d with the read of %05h launched at F (W = %0d) in the array until F+%0d, rst_n low from F+%0d for %0d cycles and released at F+%0d",
                             moved - flash_reads[i].launch, flash_reads[i].line, flash_reads[i].wait_low,
                             capture - flash_reads[i].launch, start, low, release_cycle - flash_reads[i].launch));
            end
          end
          // the array counts as busy until the 16th edge after release, so the word moves at the 18th
          if (moved != release_cycle + 18) begin
            misses++;
            fail($sformatf("SUSPEND offered in the first cycle after release moved %0d edges after release, not 18 (W = %0d, rst_n low from F+%0d for %0d cycles)",
                           moved - release_cycle, waits[w], start, low));
          end
          $display("suspend after reset: W %0d, rst_n low from F+%0d for %0d cycles, released at F+%0d, SUSPEND moved at F+%0d, capture at F+%0d",
                   waits[w], start, low, release_cycle - launch, moved - launch, waits[w] + 1);
        end
      end
    end
    $display("suspend after reset: %0d misses in %0d cases", misses, cases);
    desired_config = config_word(4);
    wait_link();
    send(config_word(4));
  endtask

  // A demand line's cache write meeting the walk of its set. A set holds a line of sector S as the
  // pseudo-LRU victim and three lines of other sectors, and a new line N of another sector is read so
  // that its write into the victim's way falls at different points of the walk's visit of the set.
  // N's tag is not in S, so it must still hit once the INVALIDATE has moved and N has left the buffers.
  task automatic run_walk_meets_write();
    int sets [3] = '{24, 40, 56};
    int sector;
    int set;
    int port;
    int offset;
    int line;
    int latency;
    int reads;
    int lost;
    int cases;
    longint offered;
    longint accepted;
    longint moved;

    sector = 150;
    desired_config = config_word(4, 1, 4'h0);
    lost = 0;
    cases = 0;
    foreach (sets[s]) begin
      set = sets[s];
      for (int k = 0; k < 8; k++) begin
        port = cases % PORTS;
        cases++;
        offset = set - 15 + k;
        line = sector_line(sector + 4, SETS * k + set);
        start_block();

        // the line of S first, so that it is the victim
        for (int j = 0; j < 4; j++) begin
          void'(push_burst(port, line_address(sector_line(sector + j, SETS * k + set), j), SINGLE));
          wait_ports();
        end
        for (int i = 0; i < MAX_LINE_BUFFERS; i++) begin
          void'(push_burst(port, line_address(sector_line(sector + 6, SETS * i + set + 1 + i)), SINGLE));
          wait_ports();
        end
        step(20);

        // INVALIDATE offered in cycle T, and N accepted at edge T + offset
        beats.delete();
        post(invalidate_word(sector));
        step();
        offered = invalidate_blocked_from[sector] - 2;
        step(offset - 2);
        void'(push_burst(port, line_address(line), SINGLE, 1, 0, 0, 84));
        wait_link();
        moved = invalidate_accepted_at[sector];
        wait_ports();
        accepted = -1;
        foreach (beats[i]) begin
          if (beats[i].tag == 84) begin
            accepted = beats[i].accepted;
          end
        end
        if (accepted != offered + offset) begin
          fail($sformatf("bench: line %05h accepted %0d cycles after the INVALIDATE was offered, wanted %0d",
                         line, accepted - offered, offset));
        end

        // new lines take every buffer, then N again
        for (int i = 0; i < MAX_LINE_BUFFERS; i++) begin
          void'(push_burst(port, line_address(sector_line(sector + 7, SETS * i + set + 1 + i)), SINGLE));
          wait_ports();
        end
        void'(push_burst(port, line_address(line), SINGLE, 1, 0, 0, 85));
        wait_ports();
        latency = worst_latency(85);
        reads = reads_of(line, moved, cycle);
        if (latency > HIT_LIMIT) begin
          lost++;
          fail($sformatf("set %0d port %0d: line %05h accepted at T+%0d after the INVALIDATE of sector %0d offered at T was read again at A+%0d with %0d flash reads, expected a hit by A+%0d",
                         set, port, line, offset, sector, latency, reads, HIT_LIMIT));
        end
        $display("walk meets write: set %0d port %0d N accepted at T+%0d, INVALIDATE moved at T+%0d, read again at A+%0d",
                 set, port, offset, moved - offered, latency);
      end
    end
    $display("walk meets write: %0d of %0d placements lost line N", lost, cases);

    // The walk also clears the way of the last cache write of each port, whose set and way stay
    // registered after the write. Each port caches one line of sector S+8 and writes nothing after
    // it, the sector is programmed and invalidated, and the line must come back with its new data.
    start_block();
    for (int p = 0; p < PORTS; p++) begin
      void'(push_burst(p, line_address(sector_line(sector + 8, 5 + p)), SINGLE));
    end
    wait_ports();
    step(20);
    plan_random(sector + 8, 5, PORTS);
    program_without_suspend(sector + 8);
    beats.delete();
    for (int p = 0; p < PORTS; p++) begin
      void'(push_burst(p, line_address(sector_line(sector + 8, 5 + p)), SINGLE, 1, 0, 0, 86));
    end
    wait_ports();
    if (tagged_beats(86) != PORTS) begin
      fail($sformatf("bench: %0d of %0d reads after the program of sector %0d completed", tagged_beats(86), PORTS,
                     sector + 8));
    end
    $display("walk meets write: each port's last cache write read again after the program of sector %0d", sector + 8);
    desired_config = config_word(4);
    send(config_word(4));
  endtask

  // The walk clears the way of a port's last cache write in every set. That write's set and way stay
  // registered afterwards, and the clear of that way must not be taken for the write's own valid-bit
  // set. In 16 rounds each port caches one line of a new sector, in set 4r+p, and writes nothing after
  // it; the sector is programmed and invalidated, and each line must come back with its new data.
  task automatic run_walk_clears_last_write();
    int sector;
    int done;

    done = 0;
    start_block();
    for (int r = 0; r < 16; r++) begin
      sector = 230 + r;
      for (int p = 0; p < PORTS; p++) begin
        void'(push_burst(p, line_address(sector_line(sector, 4 * r + p)), SINGLE));
      end
      wait_ports();
      step(20);
      plan_random(sector, 4 * r, PORTS);
      program_without_suspend(sector);
      beats.delete();
      for (int p = 0; p < PORTS; p++) begin
        void'(push_burst(p, line_address(sector_line(sector, 4 * r + p), 1), SINGLE, 1, 0, 0, 90));
      end
      wait_ports();
      if (tagged_beats(90) != PORTS) begin
        fail($sformatf("bench: %0d of %0d reads after the program of sector %0d completed", tagged_beats(90), PORTS,
                       sector));
      end else begin
        done++;
      end
    end
    $display("walk clears last write: %0d of 16 rounds read every set's last written line back with its new data",
             done);
  endtask

  // A cache write abandoned while it waits for its tag read. A CONFIG that disables the cache drops
  // every write that is owed, and a write whose tag read waits behind an accepted lookup must then be
  // given up with its line: one that went on later, into its buffer's next line, would put that line's
  // data under the dropped line's tag. After a reset at W = 4 one port reads twelve new lines, one
  // beat each, and the cache is disabled 20 to 43 cycles after the reads are queued, on each port in
  // turn (96 cases). With the cache enabled again the port reads eight more new lines and then the
  // twelve again, and the bench checks each beat's data.
  task automatic run_write_meets_disable();
    int base;
    int done;

    done = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int k = 0; k < 24; k++) begin
        base = sector_line(171 + port, 21 * k);
        mark_used(base, 21);
        start_block();
        send(config_word(4));
        beats.delete();
        for (int i = 0; i < 12; i++) begin
          void'(push_burst(port, line_address(base + i, 1), SINGLE, 1, 0, 0, 87));
        end
        step(20 + k);
        send(config_word(4, 0));
        wait_ports();
        send(config_word(4));
        for (int i = 12; i < 20; i++) begin
          void'(push_burst(port, line_address(base + i, 2), SINGLE, 1, 0, 0, 88));
        end
        wait_ports();
        for (int i = 0; i < 12; i++) begin
          void'(push_burst(port, line_address(base + i, 3), SINGLE, 1, 0, 0, 89));
        end
        wait_ports();
        if (tagged_beats(87) != 12 || tagged_beats(88) != 8 || tagged_beats(89) != 12) begin
          fail($sformatf("bench: port %0d case %0d completed %0d, %0d and %0d of 12, 8 and 12 reads", port, k,
                         tagged_beats(87), tagged_beats(88), tagged_beats(89)));
        end else begin
          done++;
        end
      end
    end
    $display("write meets disable: %0d of 96 cases completed, every beat checked against the flash", done);
  endtask

  // One port streams 60 new lines from a 1 KiB boundary, with cache and prefetch enabled and no other
  // traffic, at every W from 0 to 5 and in three burst styles. The line rate is measured between the
  // last beats of the fifth and the sixtieth line.
  task automatic run_stream_line_rate();
    logic [2:0] styles [3] = '{INCR16, INCR4, SINGLE};
    string names [3] = '{"incr16", "incr4", "single"};
    longint done [60];
    int port;
    int base;
    int index;
    real rate;
    real limit;
    logic [21:0] position;

    start_block();
    for (int w = 0; w <= 5; w++) begin
      send(config_word(w));
      for (int b = 0; b < 3; b++) begin
        wait_ports();
        wait_flash_quiet(30);
        port = (3 * w + b) % PORTS;
        base = sector_line(200, 64 * (3 * w + b));
        mark_used(base, 64);
        beats.delete();
        position = line_address(base);
        while (position < line_address(base + 60)) begin
          position = push_burst(port, position, styles[b], 1, 0, 0, 86);
        end
        wait_ports();

        foreach (done[i]) begin
          done[i] = -1;
        end
        foreach (beats[i]) begin
          index = int'(beats[i].address[21:5]) - base;
          if (beats[i].tag == 86 && index >= 0 && index < 60 && beats[i].completed > done[index]) begin
            done[index] = beats[i].completed;
          end
        end
        if (done[4] < 0 || done[59] < 0) begin
          fail($sformatf("bench: the %s stream at W = %0d did not complete", names[b], w));
          continue;
        end

        // 0.1 a line is 5.5 cycles over the 55 lines measured, about one line time at W = 4
        rate = real'(done[59] - done[4]) / 55.0;
        limit = real'(max_of(4, w + 1));
        figure($sformatf("stream_line_cycles_%s_w%0d", names[b], w), rate, 0);
        if (rate > limit + 0.1) begin
          fail($sformatf("port %0d %s stream at W = %0d took %.3f cycles a line, at most %0.0f", port, names[b], w,
                         rate, limit));
        end
      end
    end
    send(config_word(4));
  endtask

  // The bench stops after 40 errors, and at two line buffers more than 40 of these streams miss. A
  // stream that misses therefore raises one error, with its first miss, for the first 30 such streams,
  // and prints the others as plain lines, and the run ends with one error that counts them all.
  localparam int LINE_STEP_SHOWN = 4;
  localparam int LINE_STEP_ERRORS = 30;

  int line_step_worst [6];
  int line_step_late;
  int line_step_read_twice;
  int line_step_missed;

  // One stream of test=stream_line_steps, 60 new lines from a 1 KiB boundary at W, after a stream at
  // prior on the same port (none if prior is negative). Every line from the third on must complete its
  // last beat at most max(4, W+1) cycles after the previous line's, and every line is read once.
  task automatic line_steps_stream(int port, int base, int w, int prior, int style);
    logic [2:0] styles [3] = '{INCR16, INCR4, SINGLE};
    string names [3] = '{"incr16", "incr4", "single"};
    longint done [60];
    longint from;
    int index;
    int limit;
    int spacing;
    int reads;
    string label;
    string misses [$];
    logic [21:0] position;

    wait_ports();
    wait_flash_quiet(30);
    mark_used(base, 64);
    beats.delete();
    from = cycle;
    position = line_address(base);
    while (position < line_address(base + 60)) begin
      position = push_burst(port, position, styles[style], 1, 0, 0, 91);
    end
    wait_ports();

    // a second read of a line may launch after its last beat, so the reads are counted once the flash is quiet
    wait_flash_quiet(30);

    label = $sformatf("port %0d %s W %0d", port, names[style], w);
    if (prior >= 0) begin
      label = $sformatf("%s after W %0d", label, prior);
    end
    foreach (done[i]) begin
      done[i] = -1;
    end
    foreach (beats[i]) begin
      index = int'(beats[i].address[21:5]) - base;
      if (beats[i].tag == 91 && index >= 0 && index < 60 && beats[i].completed > done[index]) begin
        done[index] = beats[i].completed;
      end
    end
    foreach (done[i]) begin
      if (done[i] < 0) begin
        fail($sformatf("bench: %s line %0d did not complete", label, i));
        return;
      end
    end

    // line steps
    limit = max_of(4, w + 1);
    for (int i = 2; i < 60; i++) begin
      spacing = int'(done[i] - done[i - 1]);
      if (spacing > line_step_worst[w]) begin
        line_step_worst[w] = spacing;
      end
      if (spacing > limit) begin
        line_step_late++;
        misses.push_back($sformatf("line %0d completed %0d cycles after line %0d, limit %0d", i, spacing, i - 1,
                                   limit));
      end
    end

    // flash reads
    for (int i = 0; i < 60; i++) begin
      reads = reads_of(base + i, from, cycle);
      if (reads > 1) begin
        line_step_read_twice++;
      end
      if (reads != 1) begin
        misses.push_back($sformatf("line %0d read %0d times", i, reads));
      end
    end

    // report
    if (misses.size() == 0) begin
      return;
    end
    line_step_missed++;
    foreach (misses[i]) begin
      if (i == 0 && line_step_missed <= LINE_STEP_ERRORS) begin
        fail({label, ": ", misses[i]});
      end else if (i < LINE_STEP_SHOWN) begin
        $display("  %s: %s", label, misses[i]);
      end
    end
    if (misses.size() > LINE_STEP_SHOWN) begin
      $display("  %s: %0d more misses", label, misses.size() - LINE_STEP_SHOWN);
    end
  endtask

  // Each line of a stream rather than the mean rate. Fresh streams at W = 0 to 5 in three burst styles,
  // then on one port a 16-line stream at W1 followed by a checked stream at W2, for every ordered pair of
  // different W1 and W2 in 0 to 5, as INCR4 and as INCR16 bursts.
  task automatic run_stream_line_steps();
    int checked_styles [2] = '{1, 0};
    int streams;
    int port;
    int next;
    int pair;
    logic [21:0] position;

    foreach (line_step_worst[w]) begin
      line_step_worst[w] = 0;
    end
    line_step_late = 0;
    line_step_read_twice = 0;
    line_step_missed = 0;
    streams = 0;
    next = sector_line(176, 0);
    start_block();

    // fresh streams
    for (int w = 0; w <= 5; w++) begin
      send(config_word(w));
      for (int b = 0; b < 3; b++) begin
        port = (3 * w + b) % PORTS;
        line_steps_stream(port, next, w, -1, b);
        next += 64;
        streams++;
      end
    end

    // streams after a shorter one at another W on the same port
    pair = 0;
    for (int first = 0; first <= 5; first++) begin
      for (int second = 0; second <= 5; second++) begin
        if (first == second) begin
          continue;
        end
        port = pair % PORTS;
        foreach (checked_styles[s]) begin
          wait_ports();
          wait_flash_quiet(30);
          send(config_word(first));
          mark_used(next, 32);
          position = line_address(next);
          for (int i = 0; i < 16; i++) begin
            position = push_burst(port, position, INCR4);
          end
          next += 32;
          wait_ports();
          wait_flash_quiet(30);
          send(config_word(second));
          line_steps_stream(port, next, second, first, checked_styles[s]);
          next += 64;
          streams++;
        end
        pair++;
      end
    end

    foreach (line_step_worst[w]) begin
      figure($sformatf("stream_line_step_worst_w%0d", w), line_step_worst[w]);
    end
    figure("stream_line_step_lines_read_twice", line_step_read_twice);
    $display("stream line steps: %0d of %0d streams missed, %0d lines late, %0d lines read twice", line_step_missed,
             streams, line_step_late, line_step_read_twice);
    if (line_step_missed > 0) begin
      fail($sformatf("%0d of %0d streams missed a line step or read a line twice", line_step_missed, streams));
    end
    send(config_word(4));
  endtask

  // Streams whose master reads slower than the stream or pauses. A line's step may then grow by the
  // IDLE cycles that the master put between its last beat and the last beat of the line before.
  localparam int PAUSE_STREAM_LINES = 24;
  localparam int PAUSE_LINE = 10;
  localparam int NO_STEP = -1000;

  int line_pause_excess [6];
  int line_pause_late;
  int line_pause_read_twice;
  int line_pause_missed [2];
  int line_pause_streams [2];

  // One line of a paused stream, with count IDLE cycles before beat gap (after the line when gap is 4).
  // A fixed-length burst cannot hold an IDLE, so the beats on either side of the pause go out as their
  // own INCR burst, or as a SINGLE where one beat is left.
  function automatic void push_paused_line(int port, int line, int gap, int count, bit singles, int tag);
    logic [21:0] position;
    logic [2:0] burst;
    int length;

    position = line_address(line);
    for (int beat = 0; beat < 4; beat += length) begin
      if (beat == gap) begin
        push_idle(port, count);
      end
      length = singles ? 1 : ((beat < gap) ? gap - beat : 4 - beat);
      burst = (length == 4) ? INCR4 : (length == 1) ? SINGLE : INCR;
      position = push_burst(port, position, burst, length, 0, 0, tag);
    end
    if (gap >= 4) begin
      push_idle(port, count);
    end
  endfunction

  // One stream of test=stream_line_pauses, 24 new lines from a 1 KiB boundary at W. Line i gets
  // counts[i] IDLE cycles before beat gaps[i]. Kind 0 is a paced stream, kind 1 one with a pause.
  task automatic line_pauses_stream(int port, int base, int w, int kind, string label,
                                    int gaps [PAUSE_STREAM_LINES], int counts [PAUSE_STREAM_LINES],
                                    bit singles);
    longint done [PAUSE_STREAM_LINES];
    int held [PAUSE_STREAM_LINES];
    int pushed [PAUSE_STREAM_LINES];
    int pushed_trailing [PAUSE_STREAM_LINES];
    longint first [PAUSE_STREAM_LINES];
    longint launch [PAUSE_STREAM_LINES];
    longint from;
    int index;
    int idle;
    int trailing;
    int credit;
    int limit;
    int spacing;
    int reads;
    string misses [$];

    wait_ports();
    wait_flash_quiet(30);
    mark_used(base, 32);
    beats.delete();
    from = cycle;
    for (int i = 0; i < PAUSE_STREAM_LINES; i++) begin
      push_paused_line(port, base + i, gaps[i], counts[i], singles, 92);
    end
    line_pause_streams[kind]++;
    wait_ports();

    // a second read of a line may launch after its last beat
    wait_flash_quiet(30);

    // first and last beats, and the cycles that each line's own beats held the bus
    foreach (done[i]) begin
      done[i] = -1;
      first[i] = FAR;
      held[i] = 0;
    end
    foreach (beats[i]) begin
      index = int'(beats[i].address[21:5]) - base;
      if (beats[i].tag == 92 && beats[i].port == port && index >= 0 && index < PAUSE_STREAM_LINES) begin
        held[index] += int'(beats[i].completed - beats[i].accepted);
        if (beats[i].accepted < first[index]) begin
          first[index] = beats[i].accepted;
        end
        if (beats[i].completed > done[index]) begin
          done[index] = beats[i].completed;
        end
      end
    end
    foreach (done[i]) begin
      if (done[i] < 0) begin
        fail($sformatf("bench: %s line %0d did not complete", label, i));
        return;
      end
    end

    // first flash read of each line
    foreach (launch[i]) begin
      launch[i] = -1;
    end
    for (int k = flash_reads.size() - 1; k >= 0 && flash_reads[k].launch >= from; k--) begin
      index = flash_reads[k].line - base;
      if (index >= 0 && index < PAUSE_STREAM_LINES) begin
        launch[index] = flash_reads[k].launch;
      end
    end

    // IDLE cycles pushed between two last beats, and after the line's first beat
    foreach (pushed[i]) begin
      pushed_trailing[i] = (gaps[i] > 0 && gaps[i] < 4) ? counts[i] : 0;
      pushed[i] = (gaps[i] < 4) ? counts[i] : 0;
      if (i > 0 && gaps[i - 1] >= 4) begin
        pushed[i] += counts[i - 1];
      end
    end

    // line steps
    for (int i = 2; i < PAUSE_STREAM_LINES; i++) begin
      spacing = int'(done[i] - done[i - 1]);

      // Every edge from the line before's last beat up to this line's last is a wait state of one of this
      // line's beats or accepts one transfer, a beat or an IDLE, so what is left over is the IDLE cycles.
      idle = spacing - held[i];
      trailing = int'(done[i] - first[i]) - held[i];
      if (idle != pushed[i] || trailing != pushed_trailing[i]) begin
        fail($sformatf("bench: %s line %0d had %0d IDLE cycles on the bus, %0d after its first beat, %0d and %0d pushed",
                       label, i, idle, trailing, pushed[i], pushed_trailing[i]));
      end

      // A line whose read launched W+1 cycles after the line before's could not have come sooner. At W of 4
      // or more its first beat then waits for the fill, and IDLE cycles after that beat add to W+1.
      credit = trailing;
      if (launch[i] < 0 || launch[i - 1] < 0 || launch[i] - launch[i - 1] > w + 1) begin
        credit = 0;
      end
      limit = max_of(4 + idle, w + 1 + credit);
      if (spacing - limit > line_pause_excess[w]) begin
        line_pause_excess[w] = spacing - limit;
      end
      if (spacing > limit) begin
        line_pause_late++;
        misses.push_back($sformatf("line %0d completed %0d cycles after line %0d, limit %0d with %0d IDLE, %0d after its first beat",
                                   i, spacing, i - 1, limit, idle, trailing));
      end
    end

    // flash reads
    for (int i = 0; i < PAUSE_STREAM_LINES; i++) begin
      reads = reads_of(base + i, from, cycle);
      if (reads > 1) begin
        line_pause_read_twice++;
      end
      if (reads != 1) begin
        misses.push_back($sformatf("line %0d read %0d times", i, reads));
      end
    end

    // report
    if (misses.size() == 0) begin
      return;
    end
    line_pause_missed[kind]++;
    foreach (misses[i]) begin
      if (i == 0 && line_pause_missed[0] + line_pause_missed[1] <= LINE_STEP_ERRORS) begin
        fail({label, ": ", misses[i]});
      end else if (i < LINE_STEP_SHOWN) begin
        $display("  %s: %s", label, misses[i]);
      end
    end
    if (misses.size() > LINE_STEP_SHOWN) begin
      $display("  %s: %0d more misses", label, misses.size() - LINE_STEP_SHOWN);
    end
  endtask

  // Paced streams at W = 0 to 5 with 1 to 6 IDLE cycles a line, after each INCR4 burst or after the
  // second of four SINGLE reads, and back-to-back INCR4 streams with one pause of 1 to 14 IDLE cycles
  // before one beat of line 10.
  task automatic run_stream_line_pauses();
    string names [2] = '{"paced", "paused"};
    string shapes [2] = '{"incr4", "single"};
    int gaps [PAUSE_STREAM_LINES];
    int counts [PAUSE_STREAM_LINES];
    int streams;
    int next;
    string label;

    foreach (line_pause_excess[w]) begin
      line_pause_excess[w] = NO_STEP;
    end
    line_pause_late = 0;
    line_pause_read_twice = 0;
    line_pause_missed = '{0, 0};
    line_pause_streams = '{0, 0};
    streams = 0;
    next = sector_line(64, 0);
    start_block();

    for (int w = 0; w <= 5; w++) begin
      send(config_word(w));

      // paced
      for (int shape = 0; shape < 2; shape++) begin
        for (int idle = 1; idle <= 6; idle++) begin
          foreach (gaps[i]) begin
            gaps[i] = (shape == 0) ? 4 : 2;
            counts[i] = idle;
          end
          label = $sformatf("port %0d paced %s %0d IDLE W %0d", streams % PORTS, shapes[shape], idle, w);
          line_pauses_stream(streams % PORTS, next, w, 0, label, gaps, counts, shape == 1);
          next += 32;
          streams++;
        end
      end

      // one pause
      for (int beat = 0; beat < 4; beat++) begin
        for (int pause = 1; pause <= 14; pause++) begin
          foreach (gaps[i]) begin
            gaps[i] = 4;
            counts[i] = 0;
          end
          gaps[PAUSE_LINE] = beat;
          counts[PAUSE_LINE] = pause;
          label = $sformatf("port %0d pause %0d before beat %0d W %0d", streams % PORTS, pause, beat, w);
          line_pauses_stream(streams % PORTS, next, w, 1, label, gaps, counts, 0);
          next += 32;
          streams++;
        end
      end
    end

    foreach (line_pause_excess[w]) begin
      if (line_pause_excess[w] == NO_STEP) begin
        fail($sformatf("bench: no line step measured at W = %0d", w));
      end
      figure($sformatf("stream_line_pause_excess_w%0d", w), line_pause_excess[w]);
    end
    figure("stream_line_pause_lines_read_twice", line_pause_read_twice);
    foreach (names[k]) begin
      figure($sformatf("stream_line_pause_missed_%s", names[k]), line_pause_missed[k]);
    end
    $display("stream line pauses: %0d of %0d paced and %0d of %0d paused streams missed, %0d lines late, %0d lines read twice",
             line_pause_missed[0], line_pause_streams[0], line_pause_missed[1], line_pause_streams[1],
             line_pause_late, line_pause_read_twice);
    if (line_pause_missed[0] + line_pause_missed[1] > 0) begin
      fail($sformatf("%0d of %0d streams missed a line step or read a line twice",
                     line_pause_missed[0] + line_pause_missed[1], streams));
    end
    send(config_word(4));
  endtask

endpackage
