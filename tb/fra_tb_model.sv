// Reference model of the flash array and of the accelerator as seen at its ports.
package fra_tb_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import fra_secded_pkg::CHECK_ROW;

  localparam int PORTS = 4;
  localparam int SECTORS = 256;
  localparam int SECTOR_LINES = 512;
  localparam int SETS = 64;
  localparam int HIT_LIMIT = 4;
  localparam int MISS_LIMIT = 14;
  localparam int CONTENDED_LIMIT = 34;
  localparam int BEAT_TIMEOUT = 600;
  localparam int MBIST_CYCLES = 5132;
  localparam int MAX_LINE_BUFFERS = 6;
  localparam longint FAR = 64'sd1 << 60;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;

  localparam logic [2:0] SINGLE = 3'd0;
  localparam logic [2:0] INCR = 3'd1;
  localparam logic [2:0] WRAP4 = 3'd2;
  localparam logic [2:0] INCR4 = 3'd3;
  localparam logic [2:0] WRAP8 = 3'd4;
  localparam logic [2:0] INCR8 = 3'd5;
  localparam logic [2:0] WRAP16 = 3'd6;
  localparam logic [2:0] INCR16 = 3'd7;

  localparam logic [3:0] OP_SUSPEND = 4'd1;
  localparam logic [3:0] OP_RESUME = 4'd2;
  localparam logic [3:0] OP_INVALIDATE = 4'd3;
  localparam logic [3:0] OP_CONFIG = 4'd4;

  // Simulation state
  longint cycle;
  real    period_ns = 7.3;
  int     errors;
  bit     stalled = 0;
  int     beats_checked;
  bit     checking;
  bit     in_reset;
  bit     mbist_active;
  longint release_cycle = -100;
  longint trace_from = -1;
  longint trace_to = -1;

  // Static pins that the runs drive, and the MBIST outputs they read
  bit          reset_request = 1;
  bit          mbist_request;
  bit          test_request;
  bit          scan_request;
  longint      mbist_rise = -1;
  longint      mbist_fall = -1;
  logic        mbist_done_pin;
  logic [19:0] mbist_pass_pin;

  // Runs advance one cycle at a time on this event, raised after the monitors
  // have sampled the cycle.
  event tick;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic real drive_delay();
    return period_ns * 0.1;
  endfunction

  // SEC-DED code of the specification
  function automatic logic [71:0] encode_word(logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 8; i++) begin
      check[i] = ^(data & CHECK_ROW[i]);
    end
    return {check, data};
  endfunction

  function automatic logic [287:0] encode_line(logic [255:0] data);
    logic [287:0] raw;
    for (int k = 0; k < 4; k++) begin
      raw[72*k +: 72] = encode_word(data[64*k +: 64]);
    end
    return raw;
  endfunction

  function automatic bit word_bad(logic [287:0] flips, int word);
    return $countones(flips[72*word +: 72]) >= 2;
  endfunction

  function automatic bit line_has_bad_word(logic [287:0] flips);
    bit bad = 0;
    for (int k = 0; k < 4; k++) begin
      bad |= word_bad(flips, k);
    end
    return bad;
  endfunction

  // Flash contents
  typedef struct {
    logic [255:0] data;
    logic [287:0] flips;
    int           change;
  } version_t;

  version_t     history [int][$];
  logic [287:0] initial_flips [int];
  bit           initial_erased [int];
  logic [63:0]  content_seed = 64'h0c0f_fee5_eed5_1234;
  int           sector_changes [SECTORS];
  int           sector_covered [SECTORS];
  bit           invalidate_pending [SECTORS];
  int           invalidate_offers [SECTORS];
  longint       invalidate_accepted_at [SECTORS] = '{default: -100};
  longint       invalidate_blocked_from [SECTORS] = '{default: FAR};

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic version_t initial_version(int line);
    version_t version;
    for (int k = 0; k < 4; k++) begin
      version.data[64*k +: 64] = mix64(content_seed ^ {45'd0, line[16:0], k[1:0]});
    end
    if (initial_erased.exists(line / SECTOR_LINES)) begin
      version.data = '1;
    end
    // Read the entry only when it exists. Verilator reads it ahead of exists() in a ?:, and that read of a
    // missing entry inserts the array's default, which gate-level runs fill with ones or random bits.
    version.flips = '0;
    if (initial_flips.exists(line)) begin
      version.flips = initial_flips[line];
    end
    version.change = 0;
    return version;
  endfunction

  function automatic version_t latest_version(int line);
    if (history.exists(line)) begin
      return history[line][history[line].size() - 1];
    end
    return initial_version(line);
  endfunction

  function automatic logic [287:0] stored_line(int line);
    version_t version;
    version = latest_version(line);
    return encode_line(version.data) ^ version.flips;
  endfunction

  function automatic bit line_ever_bad(int line);
    if (!history.exists(line)) begin
      return line_has_bad_word(initial_version(line).flips);
    end
    foreach (history[line][i]) begin
      if (line_has_bad_word(history[line][i].flips)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A change of a sector's contents, covered later by one INVALIDATE
  function automatic void begin_change(int sector);
    sector_changes[sector]++;
  endfunction

  function automatic void write_line(int line, logic [255:0] data, logic [287:0] flips, bit erase);
    version_t version;
    logic [287:0] previous;
    logic [287:0] after;
    previous = stored_line(line);
    after = encode_line(data) ^ flips;
    if (!erase && (after & ~previous) != '0) begin
      fail($sformatf("bench: programming line %05h would turn a zero into a one", line));
    end
    if (!history.exists(line)) begin
      history[line].push_back(initial_version(line));
    end
    version.data = data;
    version.flips = flips;
    version.change = sector_changes[line / SECTOR_LINES];
    history[line].push_back(version);
  endfunction

  function automatic void erase_sector(int sector);
    for (int i = 0; i < SECTOR_LINES; i++) begin
      write_line(sector * SECTOR_LINES + i, '1, '0, 1);
    end
  endfunction

  function automatic logic [255:0] random_line_data();
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      data[32*k +: 32] = $urandom;
    end
    return data;
  endfunction

  // Beat checks
  function automatic bit read_allowed(int line, int word, int min_change, logic resp, logic [63:0] data);
    version_t versions [$];
    int first;
    bit matched;
    if (history.exists(line)) begin
      versions = history[line];
    end else begin
      versions.push_back(initial_version(line));
    end
    first = 0;
    for (int i = 0; i < versions.size(); i++) begin
      if (versions[i].change <= min_change) begin
        first = i;
      end
    end
    matched = 0;
    for (int i = first; i < versions.size(); i++) begin
      if (word_bad(versions[i].flips, word)) begin
        matched |= (resp == 1'b1);
      end else begin
        matched |= (resp == 1'b0 && data == versions[i].data[64*word +: 64]);
      end
    end
    return matched;
  endfunction

  // Where a wrong word came from, for the report: a neighbouring line or an older version
  function automatic string data_origin(int line, logic [63:0] data);
    version_t versions [$];
    for (int other = line - 4; other <= line + 4; other++) begin
      versions.delete();
      if (history.exists(other)) begin
        versions = history[other];
      end else begin
        versions.push_back(initial_version(other));
      end
      foreach (versions[i]) begin
        for (int k = 0; k < 4; k++) begin
          if (versions[i].data[64*k +: 64] == data) begin
            return $sformatf(" (word %0d of line %05h, version %0d of %0d)", k, other, i + 1, versions.size());
          end
        end
      end
    end
    return "";
  endfunction

  function automatic string expected_text(int line, int word);
    version_t version;
    version = latest_version(line);
    if (word_bad(version.flips, word)) begin
      return "ERROR";
    end
    return $sformatf("OKAY %016h", version.data[64*word +: 64]);
  endfunction

  // Sequencer state as the block must see it
  bit          suspended = 1;
  int          wait_states = 15;
  longint      suspend_from = FAR;
  bit          cache_enable = 1;
  bit          array_busy;
  bit          session_active;
  logic [31:0] desired_config = {4'd4, 16'd0, 4'hf, 3'd0, 1'b1, 4'd4};
  logic [31:0] link_queue [$];
  int          links_accepted;
  bit          link_busy;
  bit          suspend_at_release = 0;
  longint      suspend_offered_at = -1;
  longint      suspend_moved_at = -1;

  function automatic void block_reset_state();
    suspended = 1;
    wait_states = 15;
    cache_enable = 1;
  endfunction

  // Lines that are certainly in a port's cache or line buffers. A set counts
  // every line that may have been written into it since the cache was last
  // cleared, and its lines stay certain while it has seen at most four, since
  // a write takes an invalid way while there is one.
  bit     known [PORTS][int];
  bit     seen [PORTS][int];
  int     set_lines [PORTS][SETS];
  longint track_from [PORTS];
  int     clear_count;

  function automatic void forget_all(longint from, bit cache_cleared);
    for (int p = 0; p < PORTS; p++) begin
      known[p].delete();
      if (cache_cleared) begin
        seen[p].delete();
        for (int s = 0; s < SETS; s++) begin
          set_lines[p][s] = 0;
        end
      end
      track_from[p] = from;
    end
    clear_count++;
  endfunction

  function automatic void forget_sector(int sector, bit reinsert);
    int lines [$];
    for (int p = 0; p < PORTS; p++) begin
      lines.delete();
      foreach (known[p][line]) begin
        if (line / SECTOR_LINES == sector) begin
          lines.push_back(line);
        end
      end
      foreach (lines[i]) begin
        known[p].delete(lines[i]);
      end
      if (reinsert) begin
        lines.delete();
        foreach (seen[p][line]) begin
          if (line / SECTOR_LINES == sector) begin
            lines.push_back(line);
          end
        end
        foreach (lines[i]) begin
          seen[p].delete(lines[i]);
        end
      end
    end
  endfunction

  function automatic bit expect_hit(int port, int line, longint accepted);
    return accepted >= track_from[port] && known[port].exists(line)
        && !invalidate_pending[line / SECTOR_LINES];
  endfunction

  function automatic void note_return(int port, int line, longint accepted, bit okay);
    int sector;
    int set;
    sector = line / SECTOR_LINES;
    set = line % SETS;
    if (!seen[port].exists(line)) begin
      seen[port][line] = 1;
      set_lines[port][set]++;
      if (set_lines[port][set] > 4) begin
        int lines [$];
        foreach (known[port][other]) begin
          if (other % SETS == set) begin
            lines.push_back(other);
          end
        end
        foreach (lines[i]) begin
          known[port].delete(lines[i]);
        end
      end
    end
    if (!okay || accepted < track_from[port] || !cache_enable) begin
      return;
    end
    if (invalidate_pending[sector] || accepted <= invalidate_accepted_at[sector] + 2) begin
      return;
    end
    if (set_lines[port][set] <= 4 && !line_ever_bad(line)) begin
      known[port][line] = 1;
    end
  endfunction

  function automatic int known_count(int port);
    return known[port].num();
  endfunction

  // Flash reads
  typedef struct {
    longint launch;
    int     line;
    int     wait_low;
  } flash_read_t;

  flash_read_t flash_reads [$];
  longint      last_launch = -100;
  int          last_wait_low;

  function automatic bit flash_in_flight(longint at);
    return at < last_launch + last_wait_low + 1;
  endfunction

  function automatic int reads_of(int line, longint from, longint to);
    int count = 0;
    foreach (flash_reads[i]) begin
      if (flash_reads[i].line == line && flash_reads[i].launch >= from && flash_reads[i].launch <= to) begin
        count++;
      end
    end
    return count;
  endfunction

  // AHB traffic
  typedef struct {
    logic [1:0]  trans;
    logic [21:0] address;
    logic [2:0]  burst;
    bit          write;
    bit          flash;
    int          tag;
  } transfer_t;

  typedef struct {
    int          port;
    logic [21:0] address;
    longint      accepted;
    longint      completed;
    bit          error;
    bit          write;
    int          tag;
    bit          first;
    logic [2:0]  burst;
    logic [63:0] data;
  } beat_t;

  transfer_t ahb_queue [PORTS][$];
  bit        port_busy [PORTS];
  beat_t     beats [$];

  function automatic void push_transfer(int port, logic [1:0] trans, logic [21:0] address, logic [2:0] burst,
                                        bit write, bit flash, int tag);
    transfer_t transfer;
    transfer.trans = trans;
    transfer.address = {address[21:3], 3'b000};
    transfer.burst = burst;
    transfer.write = write;
    transfer.flash = flash;
    transfer.tag = tag;
    ahb_queue[port].push_back(transfer);
  endfunction

  function automatic void push_idle(int port, int count, bit flash = 0);
    for (int i = 0; i < count; i++) begin
      push_transfer(port, IDLE, 22'(($urandom % 65536) * 8), SINGLE, 0, flash, 0);
    end
  endfunction

  function automatic void push_other(int port, bit write = 0);
    push_transfer(port, NONSEQ, 22'($urandom), SINGLE, write, 0, 0);
  endfunction

  function automatic int burst_beats(logic [2:0] burst, int length);
    case (burst)
      SINGLE: return 1;
      INCR: return length;
      WRAP4, INCR4: return 4;
      WRAP8, INCR8: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic bit burst_wraps(logic [2:0] burst);
    return burst == WRAP4 || burst == WRAP8 || burst == WRAP16;
  endfunction

  // Pushes one burst and returns the address after its highest beat, where a
  // sequential continuation starts.
  function automatic logic [21:0] push_burst(int port, logic [21:0] start, logic [2:0] burst, int length = 1,
                                             bit write = 0, int busy_percent = 0, int tag = 0);
    int count;
    int size;
    logic [21:0] base;
    logic [21:0] address;
    count = burst_beats(burst, length);
    size = count * 8;
    base = burst_wraps(burst) ? (start & ~22'(size - 1)) : start;
    if (!burst_wraps(burst) && burst != SINGLE && (start >> 10) != ((start + 22'(size - 8)) >> 10)) begin
      fail($sformatf("bench: burst at %06h crosses a 1 KB boundary", start));
    end
    for (int i = 0; i < count; i++) begin
      if (burst_wraps(burst)) begin
        address = base | ((start + 22'(8 * i)) & 22'(size - 1));
      end else begin
        address = start + 22'(8 * i);
      end
      if (i > 0) begin
        while (busy_percent > 0 && int'($urandom % 100) < busy_percent) begin
          push_transfer(port, BUSY, address, burst, write, 1, 0);
        end
      end
      push_transfer(port, i == 0 ? NONSEQ : SEQ, address, burst, write, 1, tag);
    end
    return burst_wraps(burst) ? base + 22'(size) : start + 22'(size);
  endfunction

  function automatic logic [21:0] line_address(int line, int word = 0);
    return {line[16:0], word[1:0], 3'b000};
  endfunction

endpackage
