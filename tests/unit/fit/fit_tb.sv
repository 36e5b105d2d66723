`timescale 1ns/1ps

module fit_tb;

  import mfr_pkg::*;
  import fit_ref_pkg::*;

  // bank read edge to the edge that sets res_valid
  localparam int FIT_LATENCY = 10;

  // +test=random, rate or credit, and +seed=N
  string test_name;
  int seed;
  real period_ns;

  logic clk;
  logic rst;

  logic [1:0] bank_filled;
  logic [1:0] bank_size [0:1];
  logic [1:0] bank_release;
  logic ps_ren;
  logic ps_rbank;
  logic [5:0] ps_raddr;
  psum_word_t ps_rdata [0:1];
  logic beat_freed;
  logic res_valid;
  fit_result_t res;
  logic idle;

  warp_solver dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .bank_filled(bank_filled),
    .bank_size(bank_size),
    .bank_release(bank_release),
    .ps_ren(ps_ren),
    .ps_rbank(ps_rbank),
    .ps_raddr(ps_raddr),
    .ps_rdata(ps_rdata),
    .beat_freed(beat_freed),
    .res_valid(res_valid),
    .res(res),
    .idle(idle)
  );

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // stimulus
  typedef struct {
    int size;
    psum_word_t words [64];
  } superblock_t;

  superblock_t plan [$];
  int errors;
  int candidates_planned;

  function automatic int side(int size);
    return 8 >> size;
  endfunction

  // raster address of Z index z: row bits above column bits
  function automatic int z_address(int size, int z);
    int n = side(size);
    int row = 0;
    int col = 0;
    for (int bit_index = 0; (1 << bit_index) < n; bit_index++) begin
      col |= ((z >> (2 * bit_index)) & 1) << bit_index;
      row |= ((z >> (2 * bit_index + 1)) & 1) << bit_index;
    end
    return row * n + col;
  endfunction

  typedef longint unsigned count_t;

  function automatic longint random_range(longint low, longint high);
    count_t span = count_t'(high - low + 1);
    count_t value = {$urandom, $urandom};
    return low + longint'(value % span);
  endfunction

  // magnitude spread evenly over bit lengths
  function automatic longint random_magnitude(int bits);
    int length = $urandom_range(0, bits);
    if (length == 0) begin
      return 0;
    end
    return random_range(64'sd1 <<< (length - 1), (64'sd1 <<< length) - 1);
  endfunction

  function automatic longint random_signed(int bits);
    longint value = random_magnitude(bits);
    return ($urandom_range(0, 1) == 1) ? -value : value;
  endfunction

  function automatic longint isqrt(longint x);
    longint low = 0;
    longint high = 64'sd3037000499;
    while (low < high) begin
      longint middle = (low + high + 1) / 2;
      if (middle * middle <= x) begin
        low = middle;
      end else begin
        high = middle - 1;
      end
    end
    return low;
  endfunction

  function automatic cand_ctx_t random_ctx(int size, int kind);
    cand_ctx_t ctx;
    ctx.frame_start = 1'($urandom_range(0, 1));
    ctx.in_frame = 1'($urandom_range(0, 1));
    ctx.size = 2'(size);
    ctx.left_mask = 8'($urandom);
    ctx.above_mask = 8'($urandom);
    ctx.num_samples = 4'($urandom_range(0, 8));
    ctx.filter_x = 2'($urandom);
    ctx.filter_y = 2'($urandom);
    ctx.code = 4'($urandom);
    if (kind == 0) begin
      // frame positions
      ctx.col8 = 9'($urandom_range(0, 519));
      ctx.row8 = 10'($urandom_range(0, 551));
      ctx.mv_col = 15'(random_signed(10));
      ctx.mv_row = 15'(random_signed(10));
    end else begin
      // any field value, extremes included
      ctx.col8 = ($urandom_range(0, 3) == 0) ? 9'h1ff : 9'($urandom);
      ctx.row8 = ($urandom_range(0, 3) == 0) ? 10'h3ff : 10'($urandom);
      ctx.mv_col = ($urandom_range(0, 3) == 0) ? ((($urandom_range(0, 1) == 1)) ? 15'sh3fff : -15'sh4000) : 15'($urandom);
      ctx.mv_row = ($urandom_range(0, 3) == 0) ? ((($urandom_range(0, 1) == 1)) ? 15'sh3fff : -15'sh4000) : 15'($urandom);
    end
    return ctx;
  endfunction

  function automatic void set_sums(ref psum_word_t word, input longint a00, input longint a01, input longint a11,
                                   input longint bx0, input longint bx1, input longint by0, input longint by1);
    word.a00 = 20'(a00);
    word.a01 = 20'(a01);
    word.a11 = 20'(a11);
    word.bx0 = 20'(bx0);
    word.bx1 = 20'(bx1);
    word.by0 = 20'(by0);
    word.by1 = 20'(by1);
  endfunction

  // sums of a random sample set
  function automatic void sample_sums(ref psum_word_t word);
    longint sums [7];
    int count = $urandom_range(0, 8);
    int spread = ($urandom_range(0, 3) == 0) ? 300 : 64;
    sums = '{default: 0};
    for (int i = 0; i < count; i++) begin
      longint sx = 8 * random_range(-36, 36);
      longint sy = 8 * random_range(-36, 36);
      longint dx = sx + random_range(-spread, spread);
      longint dy = sy + random_range(-spread, spread);
      if (magnitude(sx - dx) < 256 && magnitude(sy - dy) < 256) begin
        sums[0] += ls_product(sx, sx) + 8;
        sums[1] += ls_product(sx, sy) + 4;
        sums[2] += ls_product(sy, sy) + 8;
        sums[3] += ls_product(sx, dx) + 8;
        sums[4] += ls_product(sy, dx) + 4;
        sums[5] += ls_product(sx, dy) + 4;
        sums[6] += ls_product(sy, dy) + 8;
      end
    end
    set_sums(word, sums[0], sums[1], sums[2], sums[3], sums[4], sums[5], sums[6]);
  endfunction

  // A00 = A11 = 2^16 and A01 = 0 give Det = 2^32, divFactor 2^14 and divShift 30, so that
  // each term is its B sum, clamped: the direct way to every P2 to P5 value
  function automatic longint diagonal_term();
    case ($urandom_range(0, 7))
      0: return random_range(57345 - 2000, 57345 + 100);
      1: return random_range(73727 - 100, 73727 + 2000);
      2: return random_range(65472 - 3, 65472 + 3);
      3: return random_range(65535 - 3, 65536 + 3);
      4: return random_range(-(64'sd1 <<< 19), (64'sd1 <<< 19) - 1);
      default: return random_range(57345, 73727);
    endcase
  endfunction

  function automatic longint off_diagonal_term();
    case ($urandom_range(0, 5))
      0: return random_range(-8191 - 1000, -8191 + 100);
      1: return random_range(8191 - 100, 8191 + 1000);
      2: return random_range(-(64'sd1 <<< 19), (64'sd1 <<< 19) - 1);
      default: return random_range(-8191, 8191);
    endcase
  endfunction

  function automatic void direct_sums(ref psum_word_t word);
    set_sums(word, 65536, 0, 65536, diagonal_term(), off_diagonal_term(), off_diagonal_term(), diagonal_term());
  endfunction

  // positive definite sums with a random determinant, or a zero one
  function automatic void random_sums(ref psum_word_t word);
    longint a00 = random_magnitude(19);
    longint a11 = random_magnitude(19);
    longint a01;
    longint limit;
    if (a00 == 0) begin
      a00 = 1;
    end
    if (a11 == 0) begin
      a11 = 1;
    end
    if ($urandom_range(0, 9) == 0) begin
      a11 = a00;
      a01 = ($urandom_range(0, 1) == 1) ? a00 : -a00;
    end else begin
      if (a00 * a11 < 16) begin
        a00 = 4;
        a11 = 4;
      end
      limit = isqrt(a00 * a11 - 16);
      case ($urandom_range(0, 3))
        0: a01 = limit;
        1: a01 = -limit;
        default: a01 = random_range(-limit, limit);
      endcase
    end
    set_sums(word, a00, a01, a11, random_signed(19), random_signed(19), random_signed(19), random_signed(19));
  endfunction

  function automatic void corner_sums(ref psum_word_t word);
    longint top = (64'sd1 <<< 19) - 1;
    longint k;
    case ($urandom_range(0, 9))
      0: set_sums(word, 0, 0, 0, 0, 0, 0, 0);
      1: set_sums(word, 4, 0, 4, random_signed(19), random_signed(19), random_signed(19), random_signed(19));
      2: begin
        k = random_range(2, 18);
        set_sums(word, 64'sd1 <<< k, 0, 64'sd1 <<< random_range(2, 18), random_signed(19), random_signed(19), random_signed(19), random_signed(19));
      end
      3: begin
        k = random_range(11, 19);
        set_sums(word, (64'sd1 <<< k) - 1, 0, (64'sd1 <<< k) - 1, random_signed(19), random_signed(19), random_signed(19), random_signed(19));
      end
      4: set_sums(word, top, 0, top, random_signed(19), random_signed(19), random_signed(19), random_signed(19));
      5: set_sums(word, top, top - 1, top, -top - 1, top, -top - 1, top);
      6: set_sums(word, top, -(top - 1), top, top, top, -top - 1, -top - 1);
      7: set_sums(word, top, top, top, random_signed(19), random_signed(19), random_signed(19), random_signed(19));
      8: set_sums(word, 1000, 1000, 1000, 5, 6, 7, 8);
      default: set_sums(word, top, random_range(-top, top) / 2, top, -top - 1, -top - 1, top, top);
    endcase
  endfunction

  function automatic int trailing_zeros(longint x);
    int count = 0;
    while (count < 62 && ((x >>> count) & 1) == 0) begin
      count++;
    end
    return count;
  endfunction

  function automatic longint odd_multiple(int power, longint limit);
    longint step = 64'sd1 <<< power;
    longint value = step * (2 * random_range(0, (limit / step - 1) / 2) + 1);
    return ($urandom_range(0, 1) == 1) ? -value : value;
  endfunction

  // exact halves for Round2Signed: A00 = A11 = 2^17 and A01 = 0 give each term as
  // Round2Signed(B, 1); for the shear, P3 and P4 are chosen against the divisor of P2
  function automatic void tie_sums(ref psum_word_t word);
    longint p2;
    longint p3;
    longint p4;
    int shift2;
    longint factor2;
    int index2;
    int zeros;
    int free_bits;
    int a;
    if ($urandom_range(0, 2) == 0) begin
      set_sums(word, 64'sd1 <<< 17, 0, 64'sd1 <<< 17, 2 * diagonal_term() + random_range(-1, 1), 2 * off_diagonal_term() + 1,
               2 * off_diagonal_term() - 1, 2 * diagonal_term() + random_range(-1, 1));
      return;
    end
    case ($urandom_range(0, 3))
      0: p2 = random_range(65472, 65535);
      1: p2 = random_range(65536, 65663);
      2: p2 = random_range(65664, 65919);
      default: p2 = random_range(57345, 73727);
    endcase
    resolve_divisor(p2, shift2, factor2, index2);
    zeros = trailing_zeros(factor2);
    p3 = random_range(-8191, 8191);
    p4 = random_range(-8191, 8191);
    if ($urandom_range(0, 1) == 1) begin
      // gamma: P4 2^16 divFactor is 2^(shift - 1) times an odd number
      free_bits = shift2 - 17 - zeros;
      if (free_bits >= 0 && free_bits <= 12) begin
        p4 = odd_multiple(free_bits, 8191);
      end
    end else begin
      // delta: P3 P4 divFactor is 2^(shift - 1) times an odd number
      free_bits = shift2 - 1 - zeros;
      if (free_bits >= 0 && free_bits <= 24) begin
        a = $urandom_range((free_bits > 12) ? free_bits - 12 : 0, (free_bits < 12) ? free_bits : 12);
        p3 = odd_multiple(a, 8191);
        p4 = odd_multiple(free_bits - a, 8191);
      end
    end
    set_sums(word, 65536, 0, 65536, p2, p3, p4, random_range(57345, 73727));
  endfunction

  // inverse of an odd number modulo 2^bits, by Newton steps
  function automatic longint inverse_odd(longint value, int bits);
    longint mask = (64'sd1 <<< bits) - 1;
    longint inverse = value & mask;
    for (int step = 0; step < 6; step++) begin
      inverse = (inverse * (2 - value * inverse)) & mask;
    end
    return inverse;
  endfunction

  // a residue modulo 2^bits, moved into -limit .. limit by a multiple of 2^bits when possible
  function automatic longint representative(longint residue, int bits, longint limit);
    longint span = 64'sd1 <<< bits;
    longint value = residue & (span - 1);
    if (value > limit) begin
      value = value - span;
    end
    return value;
  endfunction

  // products one step of the divisor below or above a half, where one bit of the
  // Round2Signed constant decides the result
  function automatic void near_half_sums(ref psum_word_t word);
    longint p2;
    longint p3;
    longint p4;
    longint b [4];
    int shift2;
    longint factor2;
    int index2;
    int zeros;
    int bits;
    longint target;
    longint odd;
    case ($urandom_range(0, 2))
      0: begin
        // Det = 2^34 - 1: divFactor 2^13 and divShift 31; a numerator 2^17 B -+ 1 is
        // 2^13 from a half
        for (int k = 0; k < 4; k++) begin
          b[k] = (k == 0 || k == 3) ? diagonal_term() : off_diagonal_term();
        end
        case ($urandom_range(0, 3))
          0: begin
            b[0] = 2 * (b[0] / 2) + 1;
            b[1] = ($urandom_range(0, 1) == 1) ? 1 : -1;
          end
          1: begin
            b[1] = 2 * (b[1] / 2) + 1;
            b[0] = ($urandom_range(0, 1) == 1) ? 1 : -1;
          end
          2: begin
            b[2] = 2 * (b[2] / 2) + 1;
            b[3] = ($urandom_range(0, 1) == 1) ? 1 : -1;
          end
          default: begin
            b[3] = 2 * (b[3] / 2) + 1;
            b[2] = ($urandom_range(0, 1) == 1) ? 1 : -1;
          end
        endcase
        set_sums(word, 64'sd1 <<< 17, 1, 64'sd1 <<< 17, b[0], b[1], b[2], b[3]);
      end
      1: begin
        // gamma: P4 divFactor = 2^(s-1) -+ 2^zeros modulo 2^s, with s = divShift - 16, and
        // gamma0 next to a step of the reduction by 6 bits, so that the step shows
        p2 = 65536;
        p4 = 0;
        for (int attempt = 0; attempt < 400; attempt++) begin
          longint gamma0;
          p2 = random_range(57345, 73727);
          resolve_divisor(p2, shift2, factor2, index2);
          zeros = trailing_zeros(factor2);
          bits = shift2 - 16 - zeros;
          odd = factor2 >>> zeros;
          target = (64'sd1 <<< (bits - 1)) + (($urandom_range(0, 1) == 1) ? 1 : -1);
          p4 = representative(target * inverse_odd(odd, bits), bits, 8191);
          if ($urandom_range(0, 1) == 1 && p4 > 0) begin
            p4 = p4 - (64'sd1 <<< bits);
          end
          p4 = clip3(-8191, 8191, p4);
          gamma0 = round2signed((p4 <<< 16) * factor2, shift2);
          if (round2signed(gamma0 - 1, 6) != round2signed(gamma0 + 1, 6)) begin
            break;
          end
        end
        set_sums(word, 65536, 0, 65536, p2, random_range(-8191, 8191), p4, random_range(57345, 73727));
      end
      default: begin
        // delta: with divFactor 2^13 or 2^14, P3 P4 = 2^15 -+ 1 modulo 2^16
        p2 = ($urandom_range(0, 1) == 1) ? random_range(65472, 65535) : random_range(65536, 65663);
        target = (64'sd1 <<< 15) + (($urandom_range(0, 1) == 1) ? 1 : -1);
        p3 = 0;
        p4 = 1;
        for (int attempt = 0; attempt < 64; attempt++) begin
          longint candidate;
          p4 = 2 * random_range(0, 4095) + 1;
          candidate = representative(target * inverse_odd(p4, 16), 16, 32767);
          if (candidate >= -8191 && candidate <= 8191) begin
            p3 = candidate;
            break;
          end
        end
        if ($urandom_range(0, 1) == 1) begin
          p3 = -p3;
          p4 = -p4;
        end
        // P5 puts delta0 next to a step of the reduction by 6 bits
        resolve_divisor(p2, shift2, factor2, index2);
        target = round2signed(p3 * p4 * factor2, shift2) + 64 * random_range(-100, 100) + random_range(31, 32);
        set_sums(word, 65536, 0, 65536, p2, p3, p4, clip3(-8191, 8191, target) + ONE);
      end
    endcase
  endfunction

  function automatic psum_word_t random_word(int size);
    psum_word_t word;
    int kind = $urandom_range(0, 13);
    word = '0;
    word.ctx = random_ctx(size, (kind < 6) ? 0 : 1);
    if (kind < 3) begin
      sample_sums(word);
    end else if (kind < 5) begin
      direct_sums(word);
    end else if (kind < 8) begin
      random_sums(word);
    end else if (kind < 10) begin
      corner_sums(word);
    end else if (kind < 12) begin
      tie_sums(word);
    end else begin
      near_half_sums(word);
    end
    return word;
  endfunction

  function automatic void plan_superblock(int size);
    superblock_t sb;
    sb.size = size;
    for (int i = 0; i < 64; i++) begin
      sb.words[i] = random_word(size);
    end
    plan.push_back(sb);
    candidates_planned += side(size) * side(size);
  endfunction

  // partial-sum banks: single port, read data one edge after the read and held until the
  // next access; a write also reads, so it shows the old word
  psum_word_t memory [2][64];
  logic [1:0] filled_q;
  logic [1:0] size_q [0:1];
  int sb_in_bank [2];
  int load_bank;
  int load_index;
  int load_delay;
  int load_delay_max;
  superblock_t loading;
  bit loading_active;
  int superblocks_loaded;

  assign bank_filled = filled_q;
  assign bank_size = size_q;

  // scoreboard
  typedef struct {
    psum_word_t word;
    longint cycle;
    int bank;
  } read_t;

  read_t reads [$];
  longint cycle;
  longint last_read_cycle;
  int max_gap;
  int reads_done;
  int results_done;
  int read_count [2];
  int read_bank_expected;
  int release_expected [2];

  // output buffer model behind beat_freed
  int drain_mode;
  int buffer_beats;
  int drain_stall;

  // coverage of the corners
  int cover_det_zero;
  int cover_index_zero;
  int cover_index_top;
  int cover_shift_two;
  int cover_clamp_low [6];
  int cover_clamp_high [6];
  int cover_shear_index_top;
  int cover_shear_low;
  int cover_shear_high;
  int cover_shear_valid [2];
  int cover_warp_valid;
  int cover_det_above;
  int cover_tie [3][2];
  int cover_near [3];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      filled_q <= 2'b00;
      size_q[0] <= 2'd0;
      size_q[1] <= 2'd0;
      beat_freed <= 1'b0;
    end else begin
      check_result();
      drive_beat_freed();

      // bank release
      for (int b = 0; b < 2; b++) begin
        if (bank_release[b]) begin
          if (!filled_q[b] || release_expected[b] != 1) begin
            $display("ERROR cycle %0d: unexpected release of bank %0d", cycle, b);
            errors++;
          end
          filled_q[b] <= 1'b0;
        end else if (release_expected[b] == 1) begin
          $display("ERROR cycle %0d: bank %0d not released after its last read", cycle, b);
          errors++;
        end
        release_expected[b] = 0;
      end

      // bank read
      if (ps_ren) begin
        read_t entry;
        int b;
        int expected_address;
        b = int'(ps_rbank);
        if (!filled_q[b]) begin
          $display("ERROR cycle %0d: read of bank %0d, which holds no superblock", cycle, b);
          errors++;
        end
        if (b != read_bank_expected) begin
          $display("ERROR cycle %0d: read of bank %0d, bank %0d expected", cycle, b, read_bank_expected);
          errors++;
        end
        expected_address = z_address(int'(size_q[b]), read_count[b]);
        if (int'(ps_raddr) != expected_address) begin
          $display("ERROR cycle %0d: bank %0d read %0d at address %0d, Z order gives %0d", cycle, b, read_count[b], ps_raddr, expected_address);
          errors++;
        end
        read_count[b]++;
        if (read_count[b] == side(int'(size_q[b])) * side(int'(size_q[b]))) begin
          read_count[b] = 0;
          read_bank_expected = 1 - b;
          release_expected[b] = 1;
        end
        ps_rdata[b] <= memory[b][ps_raddr];
        entry.word = memory[b][ps_raddr];
        entry.cycle = cycle;
        entry.bank = b;
        reads.push_back(entry);
        if (reads_done > 0) begin
          int gap;
          gap = int'(cycle - last_read_cycle);
          if (gap > max_gap) begin
            max_gap = gap;
          end
          if (gap < 4) begin
            $display("ERROR cycle %0d: reads %0d cycles apart", cycle, gap);
            errors++;
          end
          if (test_name == "rate" && gap != 4) begin
            $display("ERROR cycle %0d: sustained rate broken, reads %0d cycles apart", cycle, gap);
            errors++;
          end
        end
        last_read_cycle = cycle;
        reads_done++;
      end

      // superblock fill, one word a cycle in raster order, into the banks in turn; a
      // released bank may be written from the edge that sees the release
      if (!loading_active && plan.size() > 0 && (!filled_q[load_bank] || bank_release[load_bank])) begin
        if (load_delay > 0) begin
          load_delay--;
        end else begin
          loading = plan.pop_front();
          loading_active = 1'b1;
          load_index = 0;
        end
      end
      if (loading_active) begin
        memory[load_bank][load_index] <= loading.words[load_index];
        ps_rdata[load_bank] <= memory[load_bank][load_index];
        load_index++;
        if (load_index == side(loading.size) * side(loading.size)) begin
          filled_q[load_bank] <= 1'b1;
          size_q[load_bank] <= 2'(loading.size);
          load_bank = 1 - load_bank;
          loading_active = 1'b0;
          load_delay = (load_delay_max > 0) ? $urandom_range(0, load_delay_max) : 0;
          superblocks_loaded++;
        end
      end
    end
  end

  // result check
  task automatic check_result();
    if (res_valid) begin
      read_t entry;
      fit_result_t expected;
      fit_trace_t trace;
      if (reads.size() == 0) begin
        $display("ERROR cycle %0d: result without a read", cycle);
        errors++;
      end else begin
        entry = reads.pop_front();
        expected = fit_reference(entry.word, trace);
        if (cycle - entry.cycle - 1 != FIT_LATENCY) begin
          $display("ERROR cycle %0d: latency %0d, %0d expected", cycle, cycle - entry.cycle - 1, FIT_LATENCY);
          errors++;
        end
        if (trace.ls_valid && trace.shift < 2) begin
          $display("ERROR: stimulus with Det %0d below 16", trace.det);
          errors++;
        end
        if (res !== expected) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR cycle %0d: result mismatch, sums %0d %0d %0d %0d %0d %0d %0d, Det %0d", cycle,
                     entry.word.a00, entry.word.a01, entry.word.a11, entry.word.bx0, entry.word.bx1, entry.word.by0, entry.word.by1, trace.det);
            $display("  p0 %0d/%0d p1 %0d/%0d p2 %0d/%0d p3 %0d/%0d p4 %0d/%0d p5 %0d/%0d", res.p0, expected.p0, res.p1, expected.p1,
                     res.p2, expected.p2, res.p3, expected.p3, res.p4, expected.p4, res.p5, expected.p5);
            $display("  alpha %0d/%0d beta %0d/%0d gamma %0d/%0d delta %0d/%0d valid %b%b%b/%b%b%b ctx %0s",
                     res.alpha, expected.alpha, res.beta, expected.beta, res.gamma, expected.gamma, res.delta, expected.delta,
                     res.ls_valid, res.shear_valid, res.warp_valid, expected.ls_valid, expected.shear_valid, expected.warp_valid,
                     (res.ctx === expected.ctx) ? "same" : "differs");
          end
        end

        // corner coverage
        if (!trace.ls_valid) begin
          cover_det_zero++;
        end else begin
          cover_index_zero += (trace.index == 0);
          cover_index_top += (trace.index == 256);
          cover_shift_two += (trace.shift == 2);
          cover_det_above += (trace.det >= (64'sd1 <<< 35));
          for (int k = 2; k < 6; k++) begin
            longint product = trace.numerator[k] * div_lut(trace.index);
            longint raw = round2signed(product, trace.shift);
            longint centre = (k == 2 || k == 5) ? ONE : 0;
            if ((product & ((64'sd1 <<< trace.shift) - 1)) == (64'sd1 <<< (trace.shift - 1))) begin
              cover_tie[0][product < 0]++;
            end
            if (near_half(product, trace.shift)) begin
              cover_near[0]++;
            end
            cover_clamp_low[k] += (raw < centre - 8191);
            cover_clamp_high[k] += (raw > centre + 8191);
          end
        end
        cover_clamp_low[0] += (expected.p0 == -24'sd8388608);
        cover_clamp_high[0] += (expected.p0 == 24'sd8388607);
        cover_clamp_low[1] += (expected.p1 == -24'sd8388608);
        cover_clamp_high[1] += (expected.p1 == 24'sd8388607);
        cover_shear_index_top += (trace.shear_index == 256);
        begin
          int shift2;
          longint factor2;
          int index2;
          longint gamma_product;
          longint delta_product;
          resolve_divisor(trace.p[2], shift2, factor2, index2);
          gamma_product = (trace.p[4] <<< 16) * factor2;
          delta_product = trace.p[3] * trace.p[4] * factor2;
          if ((gamma_product & ((64'sd1 <<< shift2) - 1)) == (64'sd1 <<< (shift2 - 1))) begin
            cover_tie[1][gamma_product < 0]++;
          end
          if ((delta_product & ((64'sd1 <<< shift2) - 1)) == (64'sd1 <<< (shift2 - 1))) begin
            cover_tie[2][delta_product < 0]++;
          end
          cover_near[1] += near_half(gamma_product, shift2);
          cover_near[2] += near_half(delta_product, shift2);
        end
        cover_shear_low += (trace.p[2] < ONE);
        cover_shear_high += (trace.p[2] >= ONE);
        cover_shear_valid[expected.shear_valid]++;
        cover_warp_valid += expected.warp_valid;
        results_done++;
      end
    end
  endtask

  // beat_freed: every cycle, never, or from a modelled output buffer of 128 beats
  task automatic drive_beat_freed();
    begin
      if (res_valid) begin
        buffer_beats += 2;
      end
      if (drain_mode != 0 && 2 * reads.size() + buffer_beats > 128) begin
        $display("ERROR cycle %0d: %0d beats in flight and buffered, above the 128 of the output buffer", cycle, 2 * reads.size() + buffer_beats);
        errors++;
      end
      case (drain_mode)
        0: beat_freed <= 1'b1;
        1: beat_freed <= 1'b0;
        default: begin
          if (drain_stall > 0) begin
            drain_stall--;
            beat_freed <= 1'b0;
          end else if (buffer_beats > 0 && $urandom_range(0, 99) < 70) begin
            buffer_beats--;
            beat_freed <= 1'b1;
          end else begin
            beat_freed <= 1'b0;
            if ($urandom_range(0, 999) == 0) begin
              drain_stall = $urandom_range(50, 400);
            end
          end
        end
      endcase
    end
  endtask

  // idle: nothing read and not yet answered
  always @(negedge clk) begin
    if (!rst && idle !== (reads.size() == 0 && !ps_ren)) begin
      $display("ERROR cycle %0d: idle %b with %0d candidates in flight", cycle, idle, reads.size());
      errors++;
    end
  end

  // within 2^(shift - 9) of a half, but not on it
  function automatic bit near_half(longint product, int shift);
    longint offset = (product & ((64'sd1 <<< shift) - 1)) - (64'sd1 <<< (shift - 1));
    return offset != 0 && magnitude(offset) <= (64'sd1 <<< (shift - 9));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic run_to_end(int limit);
    longint start = cycle;
    while ((results_done < candidates_planned || plan.size() > 0) && cycle - start < limit) begin
      @(posedge clk);
    end
  endtask

  task automatic require(string name, int count);
    if (count == 0) begin
      $display("ERROR: corner %0s not reached", name);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    max_gap = 0;
    load_bank = 0;
    read_bank_expected = 0;
    load_delay = 0;
    load_delay_max = 0;
    drain_mode = 2;
    rst = 1'b1;
    ps_rdata[0] = '0;
    ps_rdata[1] = '0;

    case (test_name)
      "rate": begin
        drain_mode = 0;
        for (int i = 0; i < 5; i++) begin
          plan_superblock(1);
        end
        for (int i = 0; i < 3; i++) begin
          plan_superblock(0);
        end
        for (int i = 0; i < 4; i++) begin
          plan_superblock(i % 2);
        end
      end
      "credit": begin
        drain_mode = 1;
        for (int i = 0; i < 4; i++) begin
          plan_superblock(0);
        end
      end
      default: begin
        load_delay_max = 30;
        for (int i = 0; i < 70; i++) begin
          int roll;
          roll = $urandom_range(0, 9);
          plan_superblock((roll < 3) ? 0 : (roll < 7) ? 1 : (roll < 9) ? 2 : 3);
        end
      end
    endcase

    repeat (5) @(posedge clk);
    rst <= 1'b0;

    if (test_name == "credit") begin
      // 128 credits cover 64 candidates; no more may issue until beats are freed
      wait_cycles(1000);
      if (reads_done != 64) begin
        $display("ERROR: %0d candidates issued on 128 credits, 64 expected", reads_done);
        errors++;
      end
      drain_mode = 2;
      run_to_end(100000);
    end else begin
      run_to_end(200000);
    end
    wait_cycles(40);

    if (results_done != candidates_planned || reads.size() != 0) begin
      $display("ERROR: %0d of %0d candidates fitted, %0d reads unanswered", results_done, candidates_planned, reads.size());
      errors++;
    end
    if (!idle) begin
      $display("ERROR: not idle at the end");
      errors++;
    end

    if (test_name == "random") begin
      require("Det = 0", cover_det_zero);
      require("divisor index 0", cover_index_zero);
      require("divisor index 256", cover_index_top);
      require("divShift 2", cover_shift_two);
      require("Det at or above 2^35", cover_det_above);
      for (int k = 0; k < 6; k++) begin
        require($sformatf("P%0d low clamp", k), cover_clamp_low[k]);
        require($sformatf("P%0d high clamp", k), cover_clamp_high[k]);
      end
      require("shear divisor index 256", cover_shear_index_top);
      require("P2 below 2^16", cover_shear_low);
      require("P2 at or above 2^16", cover_shear_high);
      require("shear_valid clear", cover_shear_valid[0]);
      require("shear_valid set", cover_shear_valid[1]);
      require("warp_valid set", cover_warp_valid);
      require("positive half in P2 to P5", cover_tie[0][0]);
      require("negative half in P2 to P5", cover_tie[0][1]);
      require("positive half in gamma", cover_tie[1][0]);
      require("negative half in gamma", cover_tie[1][1]);
      require("positive half in delta", cover_tie[2][0]);
      require("negative half in delta", cover_tie[2][1]);
      require("near half in P2 to P5", cover_near[0]);
      require("near half in gamma", cover_near[1]);
      require("near half in delta", cover_near[2]);
      $display("corners: Det=0 %0d, index 0 %0d, index 256 %0d, divShift 2 %0d, shear index 256 %0d, shear invalid %0d, halves %0d %0d %0d",
               cover_det_zero, cover_index_zero, cover_index_top, cover_shift_two, cover_shear_index_top, cover_shear_valid[0],
               cover_tie[0][0] + cover_tie[0][1], cover_tie[1][0] + cover_tie[1][1], cover_tie[2][0] + cover_tie[2][1]);
      $display("near halves: P %0d, gamma %0d, delta %0d", cover_near[0], cover_near[1], cover_near[2]);
    end

    $display("test %0s seed %0d: %0d superblocks, %0d candidates, %0d errors", test_name, seed, superblocks_loaded, results_done, errors);
    $display("FIGURE fit_latency_cycles %0d", FIT_LATENCY);
    $display("FIGURE max_cycles_between_reads %0d", max_gap);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2000000);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
