// Reference model of messina_pac as seen at its ports and registers
package pac_model_pkg;

  localparam int CODE_LENGTH = 127;
  localparam int LAG_COUNT = 508;
  localparam int LANE_COUNT = 4;
  localparam int SUM_LIMIT = 32767;
  localparam bit [7:0] REVISION = 8'h03;

  // Register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h001;
  localparam bit [11:0] ADDR_STATUS = 12'h002;
  localparam bit [11:0] ADDR_WIN_LEN = 12'h003;
  localparam bit [11:0] ADDR_THR_MIN = 12'h004;
  localparam bit [11:0] ADDR_THR_SCALE = 12'h005;
  localparam bit [11:0] ADDR_FP_SPAN = 12'h006;
  localparam bit [11:0] ADDR_EVENT = 12'h007;
  localparam bit [11:0] ADDR_NOISE = 12'h008;
  localparam bit [11:0] ADDR_THRESHOLD = 12'h009;
  localparam bit [11:0] ADDR_ACCEPTED = 12'h00A;
  localparam bit [11:0] ADDR_MISSED = 12'h00B;
  localparam bit [11:0] ADDR_EVENT_TIME = 12'h00C;
  localparam bit [11:0] ADDR_CODE = 12'h010;
  localparam bit [11:0] ADDR_CIR = 12'h200;

  // CTRL and STATUS bits
  localparam int CTRL_START = 0;
  localparam int CTRL_STOP = 1;
  localparam int CTRL_SINGLE = 2;
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_OVERRUN = 1;
  localparam int STATUS_INPUT_LOST = 2;
  localparam int STATUS_REJECTED = 3;
  localparam int STATUS_NOISE_VALID = 4;
  localparam int STATUS_EVENT_NEW = 5;

  // Rounding half up, then symmetric saturation
  function automatic int requantize(int value, int sample_width);
    int rounded;
    int limit;
    rounded = (value + (1 << (5 - sample_width))) >>> (6 - sample_width);
    limit = (1 << (sample_width - 1)) - 1;
    if (rounded > limit)
      rounded = limit;
    if (rounded < -limit)
      rounded = -limit;
    return rounded;
  endfunction

  function automatic int decode_coefficient(bit [1:0] bits);
    case (bits)
      2'b01: return 1;
      2'b11: return -1;
      default: return 0;
    endcase
  endfunction

  function automatic bit [1:0] encode_coefficient(int coefficient);
    if (coefficient > 0)
      return 2'b01;
    if (coefficient < 0)
      return 2'b11;
    return 2'b00;
  endfunction

  function automatic int saturate_sum(int value);
    if (value > SUM_LIMIT)
      return SUM_LIMIT;
    if (value < -SUM_LIMIT)
      return -SUM_LIMIT;
    return value;
  endfunction

  function automatic int magnitude_of(int sum_i, int sum_q);
    return (sum_i < 0 ? -sum_i : sum_i) + (sum_q < 0 ? -sum_q : sum_q);
  endfunction

  function automatic bit [31:0] event_word_of(int first_path, int peak, int peak_magnitude);
    bit [31:0] word;
    word[31:23] = 9'(first_path);
    word[22:14] = 9'(peak);
    word[13:0] = 14'(peak_magnitude >> 2);
    return word;
  endfunction

  function automatic int threshold_of(bit noise_valid, int noise, int thr_min, int thr_scale);
    int scaled;
    if (!noise_valid)
      return thr_min;
    scaled = (noise * thr_scale) >> 4;
    if (scaled > 65535)
      scaled = 65535;
    return scaled > thr_min ? scaled : thr_min;
  endfunction

  class pac_model;
    int sample_width;

    // Registers
    bit [31:0] code_word [8];
    int code [CODE_LENGTH];
    bit single;
    int win_len;
    int thr_min;
    int thr_scale;
    int fp_span;
    bit running;
    bit overrun;
    bit input_lost;
    bit rejected;
    bit event_new;
    int noise;
    bit noise_valid;
    int windows;
    int missed;
    bit [31:0] event_word;
    bit [31:0] accepted;

    // Sequencer
    int fill_count;
    int window_beat;

    // Tap lines, oldest sample at tap_oldest
    int tap_i [LANE_COUNT][CODE_LENGTH];
    int tap_q [LANE_COUNT][CODE_LENGTH];
    int tap_oldest;

    // Live sums and the published window
    int sum_i [LAG_COUNT];
    int sum_q [LAG_COUNT];
    int cir_i [LAG_COUNT];
    int cir_q [LAG_COUNT];
    bit cir_valid;

    // Last completed window
    int magnitude [LAG_COUNT];
    int last_threshold;
    int last_noise;
    bit last_had_event;

    // Events in order, each with the tag of the beat that completed its window and its time
    bit [31:0] events [$];
    int event_tags [$];
    bit [31:0] event_times [$];
    int beat_tag;

    // Event time: the event that EVENT holds and the one kept by the latest read of EVENT,
    // as indices into events, -1 for none
    int current_event;
    int kept_event;
    bit time_kept;
    int first_since_reset;

    function new(int width);
      sample_width = width;
      beat_tag = -1;
      tap_oldest = 0;
      for (int lane = 0; lane < LANE_COUNT; lane++)
        for (int tap = 0; tap < CODE_LENGTH; tap++) begin
          tap_i[lane][tap] = 0;
          tap_q[lane][tap] = 0;
        end
      core_reset();
    endfunction

    function pac_model copy();
      pac_model twin;
      twin = new(sample_width);
      twin.code_word = code_word;
      twin.code = code;
      twin.single = single;
      twin.win_len = win_len;
      twin.thr_min = thr_min;
      twin.thr_scale = thr_scale;
      twin.fp_span = fp_span;
      twin.running = running;
      twin.overrun = overrun;
      twin.input_lost = input_lost;
      twin.rejected = rejected;
      twin.event_new = event_new;
      twin.noise = noise;
      twin.noise_valid = noise_valid;
      twin.windows = windows;
      twin.missed = missed;
      twin.event_word = event_word;
      twin.accepted = accepted;
      twin.fill_count = fill_count;
      twin.window_beat = window_beat;
      twin.tap_i = tap_i;
      twin.tap_q = tap_q;
      twin.tap_oldest = tap_oldest;
      twin.sum_i = sum_i;
      twin.sum_q = sum_q;
      twin.cir_i = cir_i;
      twin.cir_q = cir_q;
      twin.cir_valid = cir_valid;
      twin.magnitude = magnitude;
      twin.last_threshold = last_threshold;
      twin.last_noise = last_noise;
      twin.last_had_event = last_had_event;
      twin.events = events;
      twin.event_tags = event_tags;
      twin.event_times = event_times;
      twin.beat_tag = beat_tag;
      twin.current_event = current_event;
      twin.kept_event = kept_event;
      twin.time_kept = time_kept;
      twin.first_since_reset = first_since_reset;
      return twin;
    endfunction

    // Resets and input loss

    function void core_reset();
      for (int word = 0; word < 8; word++)
        code_word[word] = '0;
      for (int index = 0; index < CODE_LENGTH; index++)
        code[index] = 0;
      single = 0;
      win_len = 8;
      thr_min = 'h100;
      thr_scale = 'h40;
      fp_span = 32;
      running = 0;
      overrun = 0;
      input_lost = 0;
      rejected = 0;
      event_new = 0;
      noise = 0;
      noise_valid = 0;
      windows = 0;
      missed = 0;
      event_word = '0;
      accepted = '0;
      fill_count = 0;
      window_beat = 0;
      cir_valid = 0;
      current_event = -1;
      kept_event = -1;
      time_kept = 0;
      first_since_reset = events.size();
    endfunction

    function void input_loss();
      input_lost = 1;
      noise_valid = 0;
      fill_count = 0;
      window_beat = 0;
    endfunction

    function int threshold();
      return threshold_of(noise_valid, noise, thr_min, thr_scale);
    endfunction

    // Host writes, with the refusal rules

    function bit host_write(bit [11:0] address, bit [31:0] data);
      bit refused;
      refused = 0;
      if (address == ADDR_CTRL) begin
        if (running) begin
          if (data[CTRL_STOP])
            running = 0;
          else
            refused = 1;
        end
        else begin
          single = data[CTRL_SINGLE];
          if (data[CTRL_START] && !data[CTRL_STOP]) begin
            running = 1;
            fill_count = 0;
            window_beat = 0;
          end
        end
      end
      else if (address == ADDR_STATUS) begin
        if (data[STATUS_OVERRUN])
          overrun = 0;
        if (data[STATUS_INPUT_LOST])
          input_lost = 0;
        if (data[STATUS_REJECTED])
          rejected = 0;
        if (data[STATUS_EVENT_NEW])
          event_new = 0;
      end
      else if (address == ADDR_WIN_LEN) begin
        if (running || data[5:0] < 2 || data[5:0] > 32)
          refused = 1;
        else begin
          win_len = int'(data[5:0]);
          noise_valid = 0;
        end
      end
      else if (address == ADDR_THR_MIN) begin
        if (running)
          refused = 1;
        else
          thr_min = int'(data[15:0]);
      end
      else if (address == ADDR_THR_SCALE) begin
        if (running)
          refused = 1;
        else
          thr_scale = int'(data[7:0]);
      end
      else if (address == ADDR_FP_SPAN) begin
        if (running || data[8:0] > 507)
          refused = 1;
        else
          fp_span = int'(data[8:0]);
      end
      else if (address >= ADDR_CODE && address < ADDR_CODE + 8) begin
        if (running)
          refused = 1;
        else
          load_code_word(int'(address - ADDR_CODE), data);
      end
      if (refused)
        rejected = 1;
      return !refused;
    endfunction

    function void load_code_word(int word, bit [31:0] data);
      if (word == 7)
        data[31:30] = 2'b00;
      code_word[word] = data;
      for (int k = 0; k < 16; k++)
        if (16 * word + k < CODE_LENGTH)
          code[16 * word + k] = decode_coefficient(data[2 * k +: 2]);
      noise_valid = 0;
    endfunction

    function bit [31:0] status_word();
      bit [31:0] word;
      word = '0;
      word[STATUS_RUNNING] = running;
      word[STATUS_OVERRUN] = overrun;
      word[STATUS_INPUT_LOST] = input_lost;
      word[STATUS_REJECTED] = rejected;
      word[STATUS_NOISE_VALID] = noise_valid;
      word[STATUS_EVENT_NEW] = event_new;
      word[31:16] = 16'(windows);
      return word;
    endfunction

    function bit [31:0] cir_word(int lag);
      return {16'(cir_q[lag]), 16'(cir_i[lag])};
    endfunction

    // Event time

    function bit [31:0] time_of(int index);
      if (index < 0)
        return '0;
      return event_times[index];
    endfunction

    function bit [31:0] event_time();
      if (time_kept)
        return time_of(kept_event);
      return time_of(current_event);
    endfunction

    // A read of EVENT keeps the time of the word that it returned. The read can meet an
    // event being raised and return the word before it, so the latest event with that word
    // since the previous read or the core reset is taken. A word of 0 with no such event
    // is the block's state before its first event.
    function void read_event(bit [31:0] word);
      int oldest;
      bit found;
      oldest = kept_event > first_since_reset ? kept_event : first_since_reset;
      found = 0;
      for (int k = current_event; k >= oldest && !found; k--)
        if (events[k] == word) begin
          kept_event = k;
          found = 1;
        end
      if (!found)
        kept_event = word == '0 ? -1 : current_event;
      time_kept = 1;
    endfunction

    // ACCEPTED as read from the block, where the model counted beats that the block dropped.
    // The dropped beats all came before the events from first_event on, so their times move too.
    function void recount(bit [31:0] actual, int first_event);
      bit [31:0] excess;
      excess = accepted - actual;
      for (int k = first_event; k < event_times.size(); k++)
        event_times[k] -= excess;
      accepted = actual;
    endfunction

    // Expected read data of every address
    function bit [31:0] host_read(bit [11:0] address);
      case (address)
        ADDR_ID: return {16'h50AC, REVISION, 4'h0, 4'(sample_width)};
        ADDR_CTRL: return {29'b0, single, 2'b00};
        ADDR_STATUS: return status_word();
        ADDR_WIN_LEN: return 32'(win_len);
        ADDR_THR_MIN: return 32'(thr_min);
        ADDR_THR_SCALE: return 32'(thr_scale);
        ADDR_FP_SPAN: return 32'(fp_span);
        ADDR_EVENT: return event_word;
        ADDR_NOISE: return 32'(noise);
        ADDR_THRESHOLD: return 32'(threshold());
        ADDR_ACCEPTED: return accepted;
        ADDR_MISSED: return 32'(missed & 'hFFFF);
        ADDR_EVENT_TIME: return event_time();
        default: begin
          if (address >= ADDR_CODE && address < ADDR_CODE + 8)
            return code_word[address - ADDR_CODE];
          if (address >= ADDR_CIR && address < ADDR_CIR + LAG_COUNT)
            return cir_word(int'(address - ADDR_CIR));
          return '0;
        end
      endcase
    endfunction

    // Accepted beats

    function void push_beat(bit [23:0] raw_i, bit [23:0] raw_q, int tag = -1);
      int sample_i [LANE_COUNT];
      int sample_q [LANE_COUNT];
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        sample_i[lane] = requantize(int'($signed(raw_i[6 * lane +: 6])), sample_width);
        sample_q[lane] = requantize(int'($signed(raw_q[6 * lane +: 6])), sample_width);
      end
      beat_tag = tag;
      push_samples(sample_i, sample_q);
    endfunction

    function void push_samples(int sample_i [LANE_COUNT], int sample_q [LANE_COUNT]);
      accepted++;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        tap_i[lane][tap_oldest] = sample_i[lane];
        tap_q[lane][tap_oldest] = sample_q[lane];
      end
      tap_oldest = (tap_oldest + 1) % CODE_LENGTH;
      if (!running)
        return;

      if (fill_count < CODE_LENGTH) begin
        fill_count++;
        return;
      end

      accumulate();
      window_beat++;
      if (window_beat == CODE_LENGTH * win_len)
        complete_window();
    endfunction

    // c_126 multiplies the newest sample, which sits just before tap_oldest
    function void accumulate();
      int symbol;
      int lag_index;
      symbol = window_beat / CODE_LENGTH;
      lag_index = window_beat % CODE_LENGTH;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        int correlation_i;
        int correlation_q;
        int lag;
        correlation_i = 0;
        correlation_q = 0;
        for (int j = 0; j < CODE_LENGTH; j++) begin
          int tap;
          tap = tap_oldest + j;
          if (tap >= CODE_LENGTH)
            tap -= CODE_LENGTH;
          correlation_i += code[j] * tap_i[lane][tap];
          correlation_q += code[j] * tap_q[lane][tap];
        end
        lag = 4 * lag_index + lane;
        if (symbol == 0) begin
          sum_i[lag] = correlation_i;
          sum_q[lag] = correlation_q;
        end
        else begin
          sum_i[lag] = saturate_sum(sum_i[lag] + correlation_i);
          sum_q[lag] = saturate_sum(sum_q[lag] + correlation_q);
        end
      end
    endfunction

    // Search, noise floor and event of a finished window
    function void complete_window();
      int total;
      int peak;
      int peak_magnitude;
      int first_path;
      total = 0;
      last_threshold = threshold();
      for (int lag = 0; lag < LAG_COUNT; lag++) begin
        magnitude[lag] = magnitude_of(sum_i[lag], sum_q[lag]);
        total += magnitude[lag];
      end

      peak = -1;
      peak_magnitude = -1;
      for (int lag = 0; lag < LAG_COUNT; lag++)
        if (magnitude[lag] > last_threshold && magnitude[lag] > peak_magnitude) begin
          peak = lag;
          peak_magnitude = magnitude[lag];
        end

      last_had_event = peak >= 0;
      if (last_had_event) begin
        first_path = peak;
        for (int distance = fp_span; distance >= 1; distance--) begin
          int lag;
          lag = (peak - distance + LAG_COUNT) % LAG_COUNT;
          if (magnitude[lag] > last_threshold) begin
            first_path = lag;
            break;
          end
        end
        event_word = event_word_of(first_path, peak, peak_magnitude);
        event_new = 1;
        events.push_back(event_word);
        event_tags.push_back(beat_tag);
        event_times.push_back(accepted);
        current_event = events.size() - 1;
      end
      else
        missed++;

      windows++;
      last_noise = total >> 9;
      noise = last_noise;
      noise_valid = 1;
      cir_i = sum_i;
      cir_q = sum_q;
      cir_valid = 1;
      window_beat = 0;
      if (single)
        running = 0;
    endfunction

  endclass

endpackage
