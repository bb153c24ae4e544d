`timescale 1ns/1ps

module tracker_tb;

  localparam int DATA_DIGITS = 384;
  localparam int LATENCY = 69;
  localparam int LATENCY_LIMIT = 72;
  localparam int APB_PERIOD_PS = 10000;
  localparam int APB_RISE_PS = 5138;
  localparam int APB_DRIVE_PS = 138;
  localparam int ERROR_LIMIT = 8;
  localparam int LANE_REPORT_LIMIT = 4;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam int STATUS_DUE_EDGES = 6;

  // tracking bound of dgd_quarter
  // the error of word t reaches station 0 at edge k+13 and loop_err six edges
  // later, from the window that sets the offset of word t-23, so loop_err
  // after edge k+42 belongs to the word sampled at edge k
  localparam int ESTIMATE_EDGES = 42;
  localparam int RESET_GAIN = 2393;
  localparam int RECIP_48 = 1365;
  localparam int QUIET_FIRST = 1000;
  localparam int QUIET_LAST = 2999;
  localparam real QUIET_BOUND = 4.0;
  localparam int SLOW_FIRST = 3500;
  localparam int SLOW_LAST = 6030;
  localparam real RATIO_LIMIT = 0.5;

  // tracking bound of dgd_five_sixteenths
  // the input sits at the lock point throughout, with slow jitter around it
  // from word 11000
  localparam int FIVE_QUIET_FIRST = 1000;
  localparam int FIVE_QUIET_LAST = 10999;
  localparam int FIVE_SLOW_FIRST = 11500;
  localparam int FIVE_SLOW_LAST = 16999;

  // held response of dgd_quarter_held
  // eight offsets a quarter sample apart from the first valid word, then a
  // settle at the stable zero and one period of slow jitter
  localparam int HELD_FIRST = 170;
  localparam int HELD_WORDS = 2000;
  localparam int HELD_COUNT = 8;
  localparam real HELD_STEP = 16.0;
  localparam int HELD_MEAN_WORDS = 1000;
  localparam real FALL_BOUND = 3.6;
  localparam int HELD_SETTLE_WORDS = 2500;
  localparam int HELD_PERIOD = 10000;
  localparam int HELD_JITTER_FIRST = HELD_FIRST + HELD_COUNT * HELD_WORDS + HELD_SETTLE_WORDS;
  localparam int HELD_SLOW_FIRST = HELD_JITTER_FIRST + 500;
  localparam int HELD_SLOW_LAST = HELD_JITTER_FIRST + HELD_PERIOD - 1;

  // held offsets of dgd_zero_held
  // DGD 0, the input held 0.30 sample late and then 0.30 sample early from
  // the first valid word; each hold is corrected with the sign that reduces
  // it, leaving at most half of it
  localparam int ZERO_HELD_FIRST = 170;
  localparam int ZERO_HELD_WORDS = 4500;
  localparam int ZERO_HELD_COUNT = 2;
  localparam int ZERO_HELD_MEAN_WORDS = 1500;
  localparam real ZERO_HELD_RESIDUAL = 0.5;

  // dgd_zero_quarter: DGD 0 for 20000 words from the first valid word, then
  // DGD T/4 at the optimum of the state on X, measured after 4000 words
  localparam int ZERO_QUARTER_QUIET_FIRST = 170 + 20000 + 4000;
  localparam int ZERO_QUARTER_QUIET_LAST = 170 + 20000 + 12000 - 1;

  // class_return: DGD T/4 at 135, 45 and then 0 degrees for 6000, 10000 and
  // 12000 words from the first valid word, measured over the last 4000
  localparam int CLASS_RETURN_QUIET_FIRST = 170 + 6000 + 10000 + 8000;
  localparam int CLASS_RETURN_QUIET_LAST = 170 + 6000 + 10000 + 12000 - 1;

  // steady error start
  // on the steady word the steering weights take their values at the third
  // frame and turn over where the weighted tone calls for it two frames
  // later, so they settle within five frames (80 valid words) of the first
  // valid word, taken as 240 with margin. Words are sampled on every edge
  // from the one after release_edge, and loop_err holds a 48-word window 19
  // edges after its newest word is sampled. The output word is judged from
  // 182 edges after the release, the 150 of the sign steering and two frames
  localparam int STEERING_WORDS = 240;
  localparam int STEADY_EDGES = 1 + STEERING_WORDS + 47 + 19;
  localparam int OUTPUT_STEADY_EDGES = 150 + 32;
  // a CTRL write that changes DET_GAIN reaches the partitions within 32
  // edges (the set handshake), and the steering weights turn over within
  // four frames (64 edges) where the new weights turn the weighted tone
  // over, so loop_err is held to the constant again once the window holds
  // no word from before
  localparam int TURN_EDGES = 1 + 32 + 64 + 47 + 19;

  logic clk;
  logic rst_n;
  logic smp_in_valid;
  logic [1535:0] smp_in_data;
  logic smp_out_valid;
  logic [1535:0] smp_out_data;
  logic loop_err_valid;
  logic [15:0] loop_err;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [7:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  tracker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_in_valid   (smp_in_valid),
    .smp_in_data    (smp_in_data),
    .smp_out_valid  (smp_out_valid),
    .smp_out_data   (smp_out_data),
    .loop_err_valid (loop_err_valid),
    .loop_err       (loop_err),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string case_root;
  string case_name;
  string case_dir;
  int case_number;
  int period_ps;
  int core_lines;
  int apb_lines;
  int core_stim_fd;
  int core_expect_fd;
  int apb_stim_fd;
  int apb_expect_fd;
  int errors;
  bit core_done;
  bit apb_done;

  int words_compared;
  int apb_responses_compared;
  int transfers_completed;
  int transfer_errors;

  int accepted_edges[$];
  bit core_judged;
  logic [4:0] rst_trail;
  int words_measured;
  int latency_min;
  int latency_max;
  int output_words;
  int first_output_edge;
  int last_output_edge;
  int total_core_lines;
  int total_words_measured;
  int throughput;

  bit apb_judged;
  int apb_judged_edges;
  logic [2:0] presetn_trail;
  logic previous_psel;
  logic previous_penable;
  logic previous_pwrite;
  logic [7:0] previous_paddr;
  logic [31:0] previous_pwdata;
  logic previous_pslverr;
  logic pready_at_edge;
  logic pready_at_previous_edge;
  logic pslverr_at_edge;

  // register set rules
  bit steady_error;
  bit apb_held_next;
  bit apb_reset_exempt;
  int apb_resets;
  int ctrl_writes;
  int last_ctrl_edge;
  bit last_ctrl_changed;
  bit previous_domain_reset;
  logic [5:0] window_copy;
  logic [11:0] det_gain_copy;
  logic [5:0] committed_window;
  logic [11:0] committed_det_gain;
  int status_due_edge;
  int status_reads;

  // steady error rules
  logic previous_error_valid;
  logic [15:0] previous_error;
  logic [15:0] error_constant;
  bit error_constant_known;
  logic [1535:0] last_word;
  bit last_word_valid;
  int run_length;
  bit run_judged;
  int release_edge;
  int turn_edge;
  bit det_gain_write_pending;
  realtime det_gain_write_time;
  int refill_state;
  int refill_fall;
  int refill_end;
  bit frozen_known;
  logic [1535:0] frozen_word;
  int core_reset_check;
  logic [1535:0] word_before_reset;
  int ctrl_writes_before_reset;
  int apb_resets_before_reset;
  int reset_check_edge;

  // tracking bound
  bit tracking_case;
  real input_offset[];
  real derived_offset[];
  bit derived_known[];

  // $finish only takes effect once the calling process waits, so park it on an event that never fires
  event never_event;

  task automatic fail(input string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $finish;
    @(never_event);
  endtask

  task automatic count_error();
    errors++;
    if (errors >= ERROR_LIMIT)
      fail($sformatf("stopped after %0d errors", errors));
  endtask

  // file access

  // the cases are read from the tree that holds this file, so that a patched
  // copy of the sources reads its own cases
  function automatic string tree_cases();
    string path;
    int slashes;
    path = `__FILE__;
    slashes = 0;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path.getc(i) == "/") begin
        slashes++;
        if (slashes == 2)
          return {path.substr(0, i), "tests/cases"};
      end
    end
    return "tests/cases";
  endfunction

  function automatic int open_case_file(input string name);
    return $fopen({case_dir, "/", name}, "r");
  endfunction

  function automatic int count_lines(input string name);
    int fd;
    int lines;
    string line;
    fd = open_case_file(name);
    if (fd == 0)
      return -1;
    lines = 0;
    while ($fgets(line, fd) > 0)
      lines++;
    $fclose(fd);
    return lines;
  endfunction

  task automatic read_line(input int fd, input string name, input int number, output string line);
    int count;
    line = "";
    count = $fgets(line, fd);
    if (count == 0)
      fail($sformatf("%s/%s: line %0d missing", case_dir, name, number + 1));
    while (line.len() > 0 && (line.getc(line.len() - 1) == 8'h0a || line.getc(line.len() - 1) == 8'h0d))
      line = line.substr(0, line.len() - 2);
  endtask

  function automatic int split_line(input string line, output string fields[6]);
    int count;
    int start;
    count = 0;
    start = 0;
    for (int i = 0; i < 6; i++)
      fields[i] = "";
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line.getc(i) == " ") begin
        if (i == start || count == 6)
          return -1;
        fields[count] = line.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    end
    return count;
  endfunction

  // fixed-width lower-case hex, or a lone x where allowed
  function automatic bit parse_field(input string text, input int digits, input bit may_be_x,
                                     output logic [1535:0] value, output bit defined);
    int character;
    logic [3:0] nibble;
    value = '0;
    defined = 1'b0;
    if (may_be_x && text == "x")
      return 1'b1;
    if (text.len() != digits)
      return 1'b0;
    for (int i = 0; i < digits; i++) begin
      character = int'(text.getc(i));
      if (character >= "0" && character <= "9")
        nibble = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        nibble = 4'(character - "a" + 10);
      else
        return 1'b0;
      value[4 * (digits - 1 - i) +: 4] = nibble;
    end
    defined = 1'b1;
    return 1'b1;
  endfunction

  function automatic bit parse_flag(input string text, input bit may_be_x, output logic value, output bit defined);
    logic [1535:0] wide;
    bit ok;
    ok = parse_field(text, 1, may_be_x, wide, defined);
    value = wide[0];
    return ok && wide[1535:1] == '0;
  endfunction

  function automatic bit decimal_text(input string text);
    int digits;
    int points;
    int character;
    digits = 0;
    points = 0;
    for (int i = 0; i < text.len(); i++) begin
      character = int'(text.getc(i));
      if (character >= "0" && character <= "9")
        digits++;
      else if (character == "." && points == 0)
        points++;
      else if (!(character == "-" && i == 0))
        return 1'b0;
    end
    return digits > 0;
  endfunction

  task automatic malformed(input string name, input int number, input string line);
    if (line.len() > 80)
      line = {line.substr(0, 79), "..."};
    fail($sformatf("%s/%s: line %0d malformed: '%s'", case_dir, name, number + 1, line));
  endtask

  function automatic string component_name(input int component);
    case (component)
      0: return "X.I";
      1: return "X.Q";
      2: return "Y.I";
      default: return "Y.Q";
    endcase
  endfunction

  // tracking bound

  task automatic read_input_offsets();
    int fd;
    int lines;
    string line;
    string fields[6];
    bit well_formed;
    real value;

    lines = count_lines("jitter.txt");
    if (lines < 0)
      fail($sformatf("%s/jitter.txt cannot be read", case_dir));
    if (lines != core_lines)
      fail($sformatf("%s: jitter.txt has %0d lines and core.stim %0d", case_dir, lines, core_lines));
    fd = open_case_file("jitter.txt");
    input_offset = new[lines];
    for (int w = 0; w < lines; w++) begin
      read_line(fd, "jitter.txt", w, line);
      well_formed = split_line(line, fields) == 2;
      well_formed &= fields[0] == $sformatf("%0d", w);
      well_formed &= decimal_text(fields[1]);
      well_formed &= $sscanf(fields[1], "%f", value) == 1;
      if (!well_formed) begin
        $fclose(fd);
        malformed("jitter.txt", w, line);
      end
      input_offset[w] = value;
    end
    $fclose(fd);
    derived_offset = new[lines];
    derived_known = new[lines];
  endtask

  // rounded and clamped as in the estimate register, to give the offset
  // that the interpolator takes
  function automatic real offset_from_error(input logic [15:0] error);
    real offset;
    offset = real'(int'($signed(error))) * 65536.0 * RESET_GAIN / (RECIP_48 * 16777216.0);
    offset = $floor(offset + 0.5);
    if (offset < -64.0)
      offset = -64.0;
    if (offset > 63.0)
      offset = 63.0;
    return offset;
  endfunction

  task automatic record_offset(input int edge_index);
    int word;
    word = edge_index - ESTIMATE_EDGES;
    if (word < 0 || loop_err_valid !== 1'b1 || $isunknown(loop_err))
      return;
    derived_offset[word] = offset_from_error(loop_err);
    derived_known[word] = 1'b1;
  endtask

  function automatic string missing_word(input int first, input int last);
    for (int w = first; w <= last; w++)
      if (w >= derived_known.size() || !derived_known[w])
        return $sformatf("%s: no valid loop_err for word %0d at edge %0d", case_name, w, w + ESTIMATE_EDGES);
    return "";
  endfunction

  function automatic real mean_of(input real values[$]);
    real sum;
    sum = 0.0;
    foreach (values[i])
      sum += values[i];
    return sum / values.size();
  endfunction

  function automatic real rms_about_mean(input real values[$]);
    real mean;
    real sum;
    mean = mean_of(values);
    sum = 0.0;
    foreach (values[i])
      sum += (values[i] - mean) * (values[i] - mean);
    return $sqrt(sum / values.size());
  endfunction

  // slow jitter against the input, as a residual ratio about the means
  function automatic string check_residual(input int first, input int last);
    real applied[$];
    real residual[$];
    real input_rms;
    real residual_rms;
    real ratio;

    for (int w = first; w <= last; w++) begin
      applied.push_back(input_offset[w]);
      residual.push_back(input_offset[w] + derived_offset[w]);
    end
    input_rms = rms_about_mean(applied);
    residual_rms = rms_about_mean(residual);
    if (input_rms == 0.0)
      return $sformatf("%s: jitter.txt holds no jitter in words %0d to %0d", case_name, first, last);
    ratio = residual_rms / input_rms;
    $display("%s jitter words %0d to %0d input_rms %.2f/64 residual_rms %.2f/64 ratio %.3f limit %.2f",
             case_name, first, last, input_rms, residual_rms, ratio, RATIO_LIMIT);
    if (ratio > RATIO_LIMIT)
      return $sformatf("%s: residual jitter %.3f of the input, limit %.2f", case_name, ratio, RATIO_LIMIT);
    return "";
  endfunction

  function automatic string check_quiet_then_slow(input int quiet_first, input int quiet_last, input int slow_first,
                                                  input int slow_last);
    string problem;
    string residual_problem;
    real quiet[$];
    real mean;
    real distance;
    real largest;

    problem = missing_word(quiet_first, quiet_last);
    if (problem == "")
      problem = missing_word(slow_first, slow_last);
    if (problem != "")
      return problem;

    // no jitter
    for (int w = quiet_first; w <= quiet_last; w++)
      quiet.push_back(derived_offset[w]);
    mean = mean_of(quiet);
    largest = 0.0;
    foreach (quiet[i]) begin
      distance = quiet[i] > mean ? quiet[i] - mean : mean - quiet[i];
      if (distance > largest)
        largest = distance;
    end
    $display("%s quiet words %0d to %0d offset_mean %.2f/64 largest_deviation %.2f/64 bound %.0f/64",
             case_name, quiet_first, quiet_last, mean, largest, QUIET_BOUND);

    // slow jitter
    residual_problem = check_residual(slow_first, slow_last);

    problem = "";
    if (largest > QUIET_BOUND)
      problem = $sformatf("%s: offset wanders by %.2f/64 without jitter, bound %.0f/64", case_name, largest, QUIET_BOUND);
    if (residual_problem != "")
      problem = {problem, problem == "" ? "" : "\n", residual_problem};
    return problem;
  endfunction

  function automatic string check_held();
    string problem;
    real hold[$];
    real means[HELD_COUNT];
    real fall;
    real largest;
    int first;
    int last;
    int steepest;

    problem = missing_word(HELD_FIRST + HELD_WORDS - HELD_MEAN_WORDS, HELD_FIRST + HELD_COUNT * HELD_WORDS - 1);
    if (problem == "")
      problem = missing_word(HELD_SLOW_FIRST, HELD_SLOW_LAST);
    if (problem != "")
      return problem;

    // the input must hold each offset and step by a quarter sample between holds
    for (int k = 0; k < HELD_COUNT; k++) begin
      first = HELD_FIRST + k * HELD_WORDS;
      last = first + HELD_WORDS - 1;
      for (int w = first; w <= last; w++)
        if (input_offset[w] != input_offset[first])
          return $sformatf("%s: jitter.txt changes within the hold of words %0d to %0d", case_name, first, last);
      if (k > 0 && input_offset[first] - input_offset[first - 1] != HELD_STEP)
        return $sformatf("%s: jitter.txt steps by %.3f/64 at word %0d, not %.0f/64", case_name,
                         input_offset[first] - input_offset[first - 1], first, HELD_STEP);
    end

    // held offsets
    for (int k = 0; k < HELD_COUNT; k++) begin
      last = HELD_FIRST + (k + 1) * HELD_WORDS - 1;
      first = last - HELD_MEAN_WORDS + 1;
      hold.delete();
      for (int w = first; w <= last; w++)
        hold.push_back(derived_offset[w]);
      means[k] = mean_of(hold);
      $display("%s held input %.0f/64 words %0d to %0d offset_mean %.2f/64", case_name, input_offset[first],
               first, last, means[k]);
    end
    largest = means[0] - means[1];
    steepest = 0;
    for (int k = 1; k < HELD_COUNT - 1; k++) begin
      fall = means[k] - means[k + 1];
      if (fall > largest) begin
        largest = fall;
        steepest = k;
      end
    end
    $display("%s largest fall %.2f/64 from input %.0f/64 to %.0f/64 bound %.1f/64", case_name, largest,
             input_offset[HELD_FIRST + steepest * HELD_WORDS], input_offset[HELD_FIRST + (steepest + 1) * HELD_WORDS],
             FALL_BOUND);

    // slow jitter
    problem = check_residual(HELD_SLOW_FIRST, HELD_SLOW_LAST);
    if (largest < FALL_BOUND)
      problem = {$sformatf("%s: largest fall %.2f/64 between held offsets, bound %.1f/64", case_name, largest,
                           FALL_BOUND), problem == "" ? "" : "\n", problem};
    return problem;
  endfunction

  function automatic real magnitude_of(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic string check_zero_held();
    string problem;
    real hold[$];
    real mean;
    real residual;
    real input_level;
    int first;
    int last;

    problem = missing_word(ZERO_HELD_FIRST + ZERO_HELD_WORDS - ZERO_HELD_MEAN_WORDS,
                           ZERO_HELD_FIRST + ZERO_HELD_COUNT * ZERO_HELD_WORDS - 1);
    if (problem != "")
      return problem;
    for (int k = 0; k < ZERO_HELD_COUNT; k++) begin
      first = ZERO_HELD_FIRST + k * ZERO_HELD_WORDS;
      last = first + ZERO_HELD_WORDS - 1;
      input_level = input_offset[first];
      for (int w = first; w <= last; w++)
        if (input_offset[w] != input_level)
          return $sformatf("%s: jitter.txt changes within the hold of words %0d to %0d", case_name, first, last);
      if (input_level == 0.0)
        return $sformatf("%s: jitter.txt holds no offset in words %0d to %0d", case_name, first, last);
      first = last - ZERO_HELD_MEAN_WORDS + 1;
      hold.delete();
      for (int w = first; w <= last; w++)
        hold.push_back(derived_offset[w]);
      mean = mean_of(hold);
      residual = input_level + mean;
      $display("%s held input %.1f/64 words %0d to %0d offset_mean %.2f/64 residual %.2f/64 limit %.1f/64",
               case_name, input_level, first, last, mean, residual, ZERO_HELD_RESIDUAL * magnitude_of(input_level));
      if (mean * input_level >= 0.0 || magnitude_of(residual) > ZERO_HELD_RESIDUAL * magnitude_of(input_level))
        problem = {problem, problem == "" ? "" : "\n",
                   $sformatf("%s: held input %.1f/64 meets an offset of %.2f/64, leaving %.2f/64, limit %.1f/64",
                             case_name, input_level, mean, residual, ZERO_HELD_RESIDUAL * magnitude_of(input_level))};
    end
    return problem;
  endfunction

  function automatic string check_quiet(input int quiet_first, input int quiet_last);
    string problem;
    real quiet[$];
    real mean;
    real distance;
    real largest;

    problem = missing_word(quiet_first, quiet_last);
    if (problem != "")
      return problem;
    for (int w = quiet_first; w <= quiet_last; w++) begin
      if (input_offset[w] != 0.0)
        return $sformatf("%s: jitter.txt holds an offset at word %0d", case_name, w);
      quiet.push_back(derived_offset[w]);
    end
    mean = mean_of(quiet);
    largest = 0.0;
    foreach (quiet[i]) begin
      distance = quiet[i] > mean ? quiet[i] - mean : mean - quiet[i];
      if (distance > largest)
        largest = distance;
    end
    $display("%s quiet words %0d to %0d offset_mean %.2f/64 largest_deviation %.2f/64 bound %.0f/64",
             case_name, quiet_first, quiet_last, mean, largest, QUIET_BOUND);
    if (largest > QUIET_BOUND)
      return $sformatf("%s: offset wanders by %.2f/64 without jitter, bound %.0f/64", case_name, largest, QUIET_BOUND);
    return "";
  endfunction

  // returns the bounds missed, empty when all are met
  function automatic string check_tracking();
    if (ctrl_writes != 0)
      return $sformatf("%s: a CTRL write commits a set, and the check takes GAIN and WINDOW at reset", case_name);
    if (case_name == "dgd_quarter")
      return check_quiet_then_slow(QUIET_FIRST, QUIET_LAST, SLOW_FIRST, SLOW_LAST);
    if (case_name == "dgd_five_sixteenths")
      return check_quiet_then_slow(FIVE_QUIET_FIRST, FIVE_QUIET_LAST, FIVE_SLOW_FIRST, FIVE_SLOW_LAST);
    if (case_name == "dgd_zero_held")
      return check_zero_held();
    if (case_name == "dgd_zero_quarter")
      return check_quiet(ZERO_QUARTER_QUIET_FIRST, ZERO_QUARTER_QUIET_LAST);
    if (case_name == "class_return")
      return check_quiet(CLASS_RETURN_QUIET_FIRST, CLASS_RETURN_QUIET_LAST);
    return check_held();
  endfunction

  // core domain

  task automatic drive_core(input int edge_index);
    string line;
    string fields[6];
    bit well_formed;
    logic [1535:0] data;
    logic reset_value;
    logic valid_value;
    bit defined;

    read_line(core_stim_fd, "core.stim", edge_index, line);

    // each parse call stands alone because one simulator reordered calls with output arguments inside one condition
    well_formed = split_line(line, fields) == 3;
    well_formed &= parse_flag(fields[0], 1'b0, reset_value, defined);
    well_formed &= parse_flag(fields[1], 1'b0, valid_value, defined);
    well_formed &= parse_field(fields[2], DATA_DIGITS, 1'b0, data, defined);
    if (!well_formed)
      malformed("core.stim", edge_index, line);

    rst_n = reset_value;
    smp_in_valid = valid_value;
    smp_in_data = data;
    scan_en = 1'b0;
    scan_in = '0;
    rst_trail = {rst_trail[3:0], reset_value};
  endtask

  task automatic compare_sample_data(input int edge_index, input logic [1535:0] expected);
    int reported;
    logic [5:0] expected_component;
    logic [5:0] actual_component;
    reported = 0;
    $display("core edge %0d: smp_out_data mismatch", edge_index);
    for (int lane = 0; lane < 64; lane++) begin
      for (int component = 0; component < 4; component++) begin
        expected_component = expected[24 * lane + 6 * component +: 6];
        actual_component = smp_out_data[24 * lane + 6 * component +: 6];
        if (actual_component !== expected_component) begin
          if (reported < LANE_REPORT_LIMIT)
            $display("  lane %0d %s expected %h got %h", lane, component_name(component),
                     expected_component, actual_component);
          reported++;
        end
      end
    end
    if (reported > LANE_REPORT_LIMIT)
      $display("  and %0d more lane components", reported - LANE_REPORT_LIMIT);
    count_error();
  endtask

  task automatic check_core(input int edge_index);
    string line;
    string fields[6];
    bit well_formed;
    logic [1535:0] expected_data;
    logic [1535:0] expected_error;
    logic expected_valid;
    logic expected_error_valid;
    bit valid_defined;
    bit data_defined;
    bit error_valid_defined;
    bit error_defined;
    bit partition_reset;
    bit hub_reset;
    int accepted_edge;
    int latency;

    read_line(core_expect_fd, "core.expect", edge_index, line);
    well_formed = split_line(line, fields) == 4;
    well_formed &= parse_flag(fields[0], 1'b1, expected_valid, valid_defined);
    well_formed &= parse_field(fields[1], DATA_DIGITS, 1'b1, expected_data, data_defined);
    well_formed &= parse_flag(fields[2], 1'b1, expected_error_valid, error_valid_defined);
    well_formed &= parse_field(fields[3], 4, 1'b1, expected_error, error_defined);
    if (!well_formed)
      malformed("core.expect", edge_index, line);

    // comparison with the model
    if (valid_defined && smp_out_valid !== expected_valid) begin
      $display("core edge %0d: smp_out_valid expected %b got %b", edge_index, expected_valid, smp_out_valid);
      count_error();
    end
    if (data_defined) begin
      words_compared++;
      if (smp_out_data !== expected_data)
        compare_sample_data(edge_index, expected_data);
    end
    if (error_valid_defined && loop_err_valid !== expected_error_valid) begin
      $display("core edge %0d: loop_err_valid expected %b got %b", edge_index, expected_error_valid, loop_err_valid);
      count_error();
    end
    if (error_defined && loop_err !== expected_error[15:0]) begin
      $display("core edge %0d: loop_err expected %h got %h", edge_index, expected_error[15:0], loop_err);
      count_error();
    end

    // rst_n reaches the hub registers two edges late and the partitions four edges late
    hub_reset = edge_index >= 2 && !rst_trail[2];
    partition_reset = edge_index >= 4 && !rst_trail[4];
    if (partition_reset) begin
      core_judged = 1'b1;
      accepted_edges.delete();
    end
    if (hub_reset && loop_err_valid !== 1'b0) begin
      $display("core edge %0d: loop_err_valid is %b during core reset", edge_index, loop_err_valid);
      count_error();
    end
    check_set_rules(edge_index, hub_reset);
    if (tracking_case)
      record_offset(edge_index);
    if (!core_judged)
      return;

    // scan outputs are held low while scan_en is low
    if (scan_out !== '0) begin
      $display("core edge %0d: scan_out is %h with scan_en low", edge_index, scan_out);
      count_error();
    end

    // word order and latency
    if ($isunknown(smp_out_valid)) begin
      $display("core edge %0d: smp_out_valid unknown after reset", edge_index);
      count_error();
    end else if (smp_out_valid) begin
      output_words++;
      if (output_words == 1)
        first_output_edge = edge_index;
      last_output_edge = edge_index;
      if (accepted_edges.size() == 0) begin
        $display("core edge %0d: smp_out_valid high with no accepted word in flight", edge_index);
        count_error();
      end else begin
        accepted_edge = accepted_edges.pop_front();
        latency = edge_index - accepted_edge;
        words_measured++;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != LATENCY) begin
          $display("core edge %0d: word sampled at edge %0d left after %0d edges", edge_index, accepted_edge, latency);
          count_error();
        end
      end
    end
    if (accepted_edges.size() > 0 && edge_index - accepted_edges[0] == LATENCY) begin
      $display("core edge %0d: word sampled at edge %0d is not out after %0d edges", edge_index, accepted_edges[0], LATENCY);
      count_error();
    end
    if (accepted_edges.size() > 0 && edge_index - accepted_edges[0] > LATENCY_LIMIT) begin
      $display("core edge %0d: word sampled at edge %0d lost", edge_index, accepted_edges[0]);
      void'(accepted_edges.pop_front());
      count_error();
    end
    if (smp_in_valid === 1'b1 && !partition_reset)
      accepted_edges.push_back(edge_index);
  endtask

  // the core may take no set while the apb domain is in reset, except one whose CTRL write completed just
  // before it; a set that changes WINDOW or DET_GAIN clears the window, which shows as loop_err_valid falling
  task automatic check_set_rules(input int edge_index, input bit hub_reset);
    bit core_running;
    core_running = rst_trail === 5'b11111;
    if (apb_held_next && !apb_reset_exempt && core_running && previous_error_valid === 1'b1 && loop_err_valid === 1'b0) begin
      $display("core edge %0d: loop_err_valid fell while the apb domain is in reset", edge_index);
      count_error();
    end
    if (steady_error)
      check_steady_error(edge_index, hub_reset, core_running);
    previous_error_valid = loop_err_valid;
    previous_error = loop_err;
  endtask

  // RECIP(L) is rounded, so the mean may miss the constant by up to 1/256 of it
  function automatic bit near_constant(input logic [15:0] value, input logic [15:0] constant);
    int difference;
    int magnitude;
    difference = int'($signed(value)) - int'($signed(constant));
    magnitude = int'($signed(constant));
    if (difference < 0)
      difference = -difference;
    if (magnitude < 0)
      magnitude = -magnitude;
    return difference * 256 <= magnitude;
  endfunction

  // with every word giving the same detector error, loop_err is +c or -c, a window never mixes the two,
  // the offset holds through a refill, and a core reset returns to the set committed before it
  task automatic check_steady_error(input int edge_index, input bit hub_reset, input bit core_running);
    if (rst_trail[4:3] == 2'b01)
      release_edge = edge_index;

    // loop error
    // the steering weights restart from zero at every release, and turn over
    // after a DET_GAIN change that turns the weighted tone over, so loop_err
    // is held to the constant only once the window holds no word from before
    // they settled
    if (det_gain_write_pending && $realtime >= det_gain_write_time) begin
      turn_edge = edge_index;
      det_gain_write_pending = 1'b0;
    end
    if (loop_err_valid === 1'b1 && edge_index - release_edge >= STEADY_EDGES && edge_index - turn_edge >= TURN_EDGES) begin
      if (!error_constant_known) begin
        error_constant = loop_err;
        error_constant_known = 1'b1;
        if (loop_err == 0) begin
          $display("core edge %0d: steady error run gives loop_err 0", edge_index);
          count_error();
        end
      end else if (!near_constant(loop_err, error_constant) && !near_constant(loop_err, -error_constant)) begin
        $display("core edge %0d: loop_err %h is neither %h nor its negative", edge_index, loop_err, error_constant);
        count_error();
      end
      if (previous_error_valid === 1'b1 && !near_constant(loop_err, previous_error)) begin
        $display("core edge %0d: loop_err changed from %h to %h while valid", edge_index, previous_error, loop_err);
        count_error();
      end
    end

    // offset changes, seen as changes of the output word
    if (smp_out_valid === 1'b1) begin
      if (last_word_valid && smp_out_data !== last_word) begin
        if (run_judged && run_length < 4) begin
          $display("core edge %0d: output word held for only %0d words", edge_index, run_length);
          count_error();
        end
        run_judged = edge_index - release_edge > OUTPUT_STEADY_EDGES && edge_index - turn_edge >= TURN_EDGES;
        run_length = 0;
      end
      if (!last_word_valid)
        run_judged = 1'b0;
      run_length++;
      last_word = smp_out_data;
      last_word_valid = 1'b1;
    end else begin
      last_word_valid = 1'b0;
    end

    // refill after a window clear
    if (!core_running) begin
      refill_state = 0;
    end else if (previous_error_valid === 1'b1 && loop_err_valid === 1'b0) begin
      refill_state = 1;
      refill_fall = edge_index;
      frozen_known = 1'b0;
    end else if (refill_state == 1 && previous_error_valid === 1'b0 && loop_err_valid === 1'b1) begin
      refill_state = 2;
      refill_end = edge_index + 20;
    end
    if (refill_state == 2 && edge_index > refill_end)
      refill_state = 0;
    if (refill_state != 0 && edge_index >= refill_fall && smp_out_valid === 1'b1) begin
      if (!frozen_known) begin
        frozen_word = smp_out_data;
        frozen_known = 1'b1;
      end else if (smp_out_data !== frozen_word) begin
        $display("core edge %0d: output word changed during the refill that began at edge %0d", edge_index, refill_fall);
        count_error();
      end
    end

    // core reset against the committed set
    if (rst_trail[1:0] == 2'b10 && smp_out_valid === 1'b1) begin
      word_before_reset = smp_out_data;
      ctrl_writes_before_reset = ctrl_writes;
      apb_resets_before_reset = apb_resets;
      core_reset_check = 1;
    end
    if (core_reset_check == 1 && core_running && loop_err_valid === 1'b1) begin
      core_reset_check = 2;
      reset_check_edge = edge_index + 100;
    end
    if (core_reset_check == 2 && edge_index >= reset_check_edge && smp_out_valid === 1'b1) begin
      core_reset_check = 0;
      if (ctrl_writes == ctrl_writes_before_reset && apb_resets == apb_resets_before_reset
          && smp_out_data !== word_before_reset) begin
        $display("core edge %0d: output word differs from the one before the core reset, with no set committed since",
                 edge_index);
        count_error();
      end
    end
  endtask

  task automatic run_core();
    for (int j = 0; j <= core_lines; j++) begin
      if (j > 0) begin
        @(negedge clk);
        check_core(j - 1);
      end
      if (j < core_lines)
        drive_core(j);
    end
  endtask

  // apb domain

  task automatic drive_apb(input int edge_index);
    string line;
    string fields[6];
    bit well_formed;
    logic [1535:0] address;
    logic [1535:0] data;
    logic reset_value;
    logic select;
    logic enable;
    logic write;
    bit defined;

    read_line(apb_stim_fd, "apb.stim", edge_index, line);
    well_formed = split_line(line, fields) == 6;
    well_formed &= parse_flag(fields[0], 1'b0, reset_value, defined);
    well_formed &= parse_flag(fields[1], 1'b0, select, defined);
    well_formed &= parse_flag(fields[2], 1'b0, enable, defined);
    well_formed &= parse_flag(fields[3], 1'b0, write, defined);
    well_formed &= parse_field(fields[4], 2, 1'b0, address, defined);
    well_formed &= parse_field(fields[5], 8, 1'b0, data, defined);
    if (!well_formed)
      malformed("apb.stim", edge_index, line);

    apb_presetn = reset_value;
    apb_psel = select;
    apb_penable = enable;
    apb_pwrite = write;
    apb_paddr = address[7:0];
    apb_pwdata = data[31:0];
    presetn_trail = {presetn_trail[1:0], reset_value};
  endtask

  task automatic protocol_error(input int edge_index, input string text);
    $display("apb edge %0d: %s", edge_index, text);
    count_error();
  endtask

  // the master is checked against the slave's pready as it stood at each edge
  task automatic check_master(input int edge_index);
    bit access;
    bit previous_access;
    bit previous_waited;

    if (apb_penable && !apb_psel)
      protocol_error(edge_index, "penable without psel");
    if (apb_judged_edges < 2)
      return;

    access = apb_psel && apb_penable;
    previous_access = previous_psel && previous_penable;
    previous_waited = previous_access && !pready_at_previous_edge;
    if (pready_at_edge === 1'b1 && !access)
      protocol_error(edge_index, "pready high outside an access phase");
    if (access && !previous_psel)
      protocol_error(edge_index, "access phase without a setup phase");
    if (access && previous_access && !previous_waited)
      protocol_error(edge_index, "access phase after a completed transfer");
    if (previous_waited && !access)
      protocol_error(edge_index, "transfer left before pready");
    if (access && previous_psel
        && (apb_pwrite !== previous_pwrite || apb_paddr !== previous_paddr
            || (apb_pwrite && apb_pwdata !== previous_pwdata)))
      protocol_error(edge_index, "transfer changed between setup and access");
    if (access && previous_psel && !previous_access && !previous_domain_reset && pready_at_edge !== 1'b1)
      protocol_error(edge_index, "transfer not completed in its first access cycle");
    if (access && pready_at_edge === 1'b1) begin
      transfers_completed++;
      if (pslverr_at_edge === 1'b1)
        transfer_errors++;
      else if (apb_pwrite)
        track_write(edge_index);
    end
  endtask

  task automatic track_write(input int edge_index);
    case (apb_paddr)
      8'h00: begin
        ctrl_writes++;
        last_ctrl_edge = edge_index;
        status_due_edge = edge_index;
        last_ctrl_changed = window_copy != committed_window || det_gain_copy != committed_det_gain;
        if (det_gain_copy != committed_det_gain) begin
          det_gain_write_pending = 1'b1;
          det_gain_write_time = $realtime;
        end
        committed_window = window_copy;
        committed_det_gain = det_gain_copy;
      end
      8'h04: window_copy = apb_pwdata[5:0];
      8'h0c: det_gain_copy = apb_pwdata[11:0];
      default: ;
    endcase
  endtask

  task automatic check_slave(input int edge_index, input bit domain_reset);
    if ($isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
      protocol_error(edge_index, "apb outputs unknown after reset");
      return;
    end
    if (domain_reset && (apb_pready || apb_pslverr || apb_prdata != 0))
      protocol_error(edge_index, $sformatf("response %b %b %h during apb reset",
                                           apb_pready, apb_pslverr, apb_prdata));
    if (apb_pslverr && !previous_pslverr && !apb_pready)
      protocol_error(edge_index, "pslverr raised without pready");
    if (apb_pready && !apb_psel)
      protocol_error(edge_index, "pready high without psel");
    if (apb_pready && apb_psel && apb_penable && pready_at_edge === 1'b1)
      protocol_error(edge_index, "pready still high after the transfer completed");
  endtask

  // a send is due from a CTRL write or the apb reset until the send, and the
  // handshake after it lasts at least five edges, so STATUS reads 1 for six
  // edges after the write or the reset
  task automatic check_status(input int edge_index, input bit domain_reset);
    if (domain_reset)
      status_due_edge = edge_index;
    if (!(apb_pready === 1'b1 && pready_at_edge !== 1'b1 && apb_psel === 1'b1 && apb_paddr === ADDR_STATUS))
      return;
    if (apb_pwrite) begin
      if (apb_pslverr !== 1'b1)
        protocol_error(edge_index, "write to STATUS answered without pslverr");
      return;
    end
    status_reads++;
    if (apb_pslverr !== 1'b0 || apb_prdata[31:1] !== '0)
      protocol_error(edge_index, $sformatf("STATUS read answered with pslverr %b and data %h", apb_pslverr, apb_prdata));
    else if (edge_index - status_due_edge <= STATUS_DUE_EDGES && apb_prdata[0] !== 1'b1)
      protocol_error(edge_index, "STATUS reads 0 while a set is due");
  endtask

  task automatic check_apb(input int edge_index);
    string line;
    string fields[6];
    bit well_formed;
    logic [1535:0] expected_data;
    logic expected_ready;
    logic expected_error;
    bit ready_defined;
    bit error_defined;
    bit data_defined;
    bit domain_reset;

    read_line(apb_expect_fd, "apb.expect", edge_index, line);
    well_formed = split_line(line, fields) == 3;
    well_formed &= parse_flag(fields[0], 1'b1, expected_ready, ready_defined);
    well_formed &= parse_flag(fields[1], 1'b1, expected_error, error_defined);
    well_formed &= parse_field(fields[2], 8, 1'b1, expected_data, data_defined);
    if (!well_formed)
      malformed("apb.expect", edge_index, line);

    // comparison with the model
    if (ready_defined || error_defined || data_defined)
      apb_responses_compared++;
    if (ready_defined && apb_pready !== expected_ready) begin
      $display("apb edge %0d: apb_pready expected %b got %b", edge_index, expected_ready, apb_pready);
      count_error();
    end
    if (error_defined && apb_pslverr !== expected_error) begin
      $display("apb edge %0d: apb_pslverr expected %b got %b", edge_index, expected_error, apb_pslverr);
      count_error();
    end
    if (data_defined && apb_prdata !== expected_data[31:0]) begin
      $display("apb edge %0d: apb_prdata expected %h got %h", edge_index, expected_data[31:0], apb_prdata);
      count_error();
    end

    // the synchronized reset holds the registers two edges after apb_presetn is sampled low
    check_master(edge_index);
    domain_reset = edge_index >= 2 && !presetn_trail[2];
    if (domain_reset)
      apb_judged = 1'b1;

    // registers held at the next edge
    if (edge_index >= 1 && !presetn_trail[1] && !apb_held_next) begin
      apb_resets++;
      apb_reset_exempt = last_ctrl_changed && edge_index - last_ctrl_edge <= 4;
    end
    apb_held_next = edge_index >= 1 && !presetn_trail[1];
    if (domain_reset) begin
      window_copy = 6'd48;
      det_gain_copy = 12'h522;
      committed_window = 6'd48;
      committed_det_gain = 12'h522;
    end
    if (apb_judged) begin
      check_slave(edge_index, domain_reset);
      check_status(edge_index, domain_reset);
      apb_judged_edges++;
    end

    previous_psel = apb_psel;
    previous_penable = apb_penable;
    previous_pwrite = apb_pwrite;
    previous_paddr = apb_paddr;
    previous_pwdata = apb_pwdata;
    previous_pslverr = apb_pslverr;
    previous_domain_reset = domain_reset;
    pready_at_previous_edge = pready_at_edge;
    pready_at_edge = apb_pready;
    pslverr_at_edge = apb_pslverr;
  endtask

  task automatic run_apb();
    #(APB_DRIVE_PS * 1ps);
    for (int i = 0; i <= apb_lines; i++) begin
      if (i > 0) begin
        @(negedge apb_pclk);
        check_apb(i - 1);
      end
      if (i < apb_lines)
        drive_apb(i);
    end
  endtask

  // clocks and watchdog of one case, which stop once the next case begins

  task automatic core_clock(input int number);
    clk = 1'b0;
    forever begin
      #((period_ps / 2) * 1ps);
      if (number != case_number)
        return;
      clk = ~clk;
    end
  endtask

  task automatic apb_clock(input int number);
    apb_pclk = 1'b0;
    #(APB_RISE_PS * 1ps);
    while (number == case_number) begin
      apb_pclk = ~apb_pclk;
      #((APB_PERIOD_PS / 2) * 1ps);
    end
  endtask

  task automatic watchdog(input int number, input longint span_ps);
    #(span_ps * 1ps);
    if (number == case_number)
      fail($sformatf("%s: watchdog expired after %0d ps", case_name, span_ps));
  endtask

  task automatic clear_case_state();
    errors = 0;
    core_done = 1'b0;
    apb_done = 1'b0;
    words_compared = 0;
    apb_responses_compared = 0;
    transfers_completed = 0;
    transfer_errors = 0;
    accepted_edges.delete();
    core_judged = 1'b0;
    rst_trail = '0;
    words_measured = 0;
    output_words = 0;
    first_output_edge = 0;
    last_output_edge = 0;
    apb_judged = 1'b0;
    apb_judged_edges = 0;
    presetn_trail = '0;
    previous_psel = 1'b0;
    previous_penable = 1'b0;
    previous_pwrite = 1'b0;
    previous_paddr = '0;
    previous_pwdata = '0;
    previous_pslverr = 1'b0;
    pready_at_edge = 1'b0;
    pready_at_previous_edge = 1'b0;
    pslverr_at_edge = 1'b0;
    apb_held_next = 1'b0;
    apb_reset_exempt = 1'b0;
    apb_resets = 0;
    ctrl_writes = 0;
    last_ctrl_edge = -100;
    last_ctrl_changed = 1'b0;
    previous_domain_reset = 1'b1;
    window_copy = 6'd48;
    det_gain_copy = 12'h522;
    committed_window = 6'd48;
    committed_det_gain = 12'h522;
    status_due_edge = -100;
    status_reads = 0;
    previous_error_valid = 1'b0;
    previous_error = '0;
    error_constant = '0;
    error_constant_known = 1'b0;
    last_word = '0;
    last_word_valid = 1'b0;
    run_length = 0;
    run_judged = 1'b0;
    release_edge = 0;
    turn_edge = -TURN_EDGES;
    det_gain_write_pending = 1'b0;
    det_gain_write_time = 0;
    refill_state = 0;
    refill_fall = 0;
    refill_end = 0;
    frozen_known = 1'b0;
    frozen_word = '0;
    core_reset_check = 0;
    word_before_reset = '0;
    ctrl_writes_before_reset = 0;
    apb_resets_before_reset = 0;
    reset_check_edge = 0;
  endtask

  task automatic run_case();
    longint span_ps;
    int stim_lines;
    int expect_lines;
    int number;
    string tracking_problem;

    clear_case_state();
    case_dir = {case_root, "/", case_name};

    // file lengths
    stim_lines = count_lines("core.stim");
    expect_lines = count_lines("core.expect");
    if (stim_lines < 0 || expect_lines < 0)
      fail($sformatf("%s: core.stim or core.expect cannot be read", case_dir));
    if (stim_lines == 0 || stim_lines != expect_lines)
      fail($sformatf("%s: core.stim has %0d lines and core.expect %0d", case_dir, stim_lines, expect_lines));
    core_lines = stim_lines;
    stim_lines = count_lines("apb.stim");
    expect_lines = count_lines("apb.expect");
    if (stim_lines < 0 || expect_lines < 0)
      fail($sformatf("%s: apb.stim or apb.expect cannot be read", case_dir));
    if (stim_lines == 0 || stim_lines != expect_lines)
      fail($sformatf("%s: apb.stim has %0d lines and apb.expect %0d", case_dir, stim_lines, expect_lines));
    apb_lines = stim_lines;
    tracking_case = case_name == "dgd_quarter" || case_name == "dgd_quarter_held" ||
                    case_name == "dgd_five_sixteenths" || case_name == "dgd_zero_held" ||
                    case_name == "dgd_zero_quarter" || case_name == "class_return";
    if (tracking_case)
      read_input_offsets();

    core_stim_fd = open_case_file("core.stim");
    core_expect_fd = open_case_file("core.expect");
    apb_stim_fd = open_case_file("apb.stim");
    apb_expect_fd = open_case_file("apb.expect");
    if (core_stim_fd == 0 || core_expect_fd == 0 || apb_stim_fd == 0 || apb_expect_fd == 0)
      fail($sformatf("%s: case files cannot be opened", case_dir));

    // watchdog span: the longer stream plus 64 core and 4 apb periods
    span_ps = longint'(core_lines) * period_ps;
    if (longint'(apb_lines) * APB_PERIOD_PS + longint'(APB_DRIVE_PS) > span_ps)
      span_ps = longint'(apb_lines) * APB_PERIOD_PS + longint'(APB_DRIVE_PS);
    span_ps += 64 * period_ps + 4 * APB_PERIOD_PS;

    // both clocks start low at the start of every case, as the case files assume
    number = case_number;
    fork
      core_clock(number);
      apb_clock(number);
      watchdog(number, span_ps);
      begin
        run_core();
        core_done = 1'b1;
      end
      begin
        run_apb();
        apb_done = 1'b1;
      end
    join_none
    wait (core_done && apb_done);
    case_number++;
    $fclose(core_stim_fd);
    $fclose(core_expect_fd);
    $fclose(apb_stim_fd);
    $fclose(apb_expect_fd);

    // case verdict
    if (words_compared == 0 || apb_responses_compared == 0)
      fail($sformatf("%s compared %0d sample words and %0d apb responses", case_name,
                     words_compared, apb_responses_compared));
    total_core_lines += core_lines;
    total_words_measured += words_measured;
    if (case_name == "workload") begin
      if (output_words == 0)
        fail("workload: no output word to measure throughput on");
      throughput = (1536 * output_words) / (last_output_edge - first_output_edge + 1);
    end
    $display("%s: %0d core edges, %0d apb edges, %0d sample words and %0d apb responses compared, %0d latencies measured, %0d transfers (%0d with pslverr), %0d STATUS reads, %0d mismatches",
             case_name, core_lines, apb_lines, words_compared, apb_responses_compared, words_measured,
             transfers_completed, transfer_errors, status_reads, errors);
    tracking_problem = tracking_case ? check_tracking() : "";
    if (errors != 0)
      fail($sformatf("%s: %0d errors", case_name, errors));
    if (tracking_problem != "")
      fail(tracking_problem);
  endtask

  // run
  // +test takes one case or several joined by '+', which run one after the other in one simulation

  initial begin
    real period_ns;
    string names;
    int start;

    case_number = 0;
    total_core_lines = 0;
    total_words_measured = 0;
    throughput = -1;
    latency_min = 1 << 30;
    latency_max = 0;

    clk = 1'b0;
    apb_pclk = 1'b0;
    rst_n = 1'b0;
    smp_in_valid = 1'b0;
    smp_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    period_ns = 0.9259;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = 2 * int'(500.0 * period_ns);
    if (period_ps <= 0)
      fail($sformatf("period_ns %f gives no usable period", period_ns));

    case_root = tree_cases();
    names = "";
    if (!$value$plusargs("test=%s", names) || names == "")
      fail("no +test=<run> given");
    steady_error = $test$plusargs("steady_error");

    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == "+") begin
        if (i == start)
          fail($sformatf("empty case name in +test=%s", names));
        case_name = names.substr(start, i - 1);
        run_case();
        start = i + 1;
      end
    end

    // figures and verdict
    $display("FIGURE cycles %0d", total_core_lines);
    if (total_words_measured > 0) begin
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE latency_min_cycles %0d", latency_min);
    end
    if (throughput >= 0)
      $display("FIGURE throughput_bits_per_cycle %0d", throughput);
    $display("BENCH PASS");
    $finish;
  end

endmodule
