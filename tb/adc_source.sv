module adc_source (
  input  logic       rst_n,
  output logic       adc_clk,
  output logic [7:0] adc_i,
  output logic [7:0] adc_q
);
  import pager_tb_pkg::*;

  real period_ns      = 50.0;
  real ppm            = 0.0;
  real amplitude      = 80.0;     // per rail, ADC steps
  real noise_sigma    = 3.0;
  real dc_level       = 0.0;      // ADC steps, added to both rails
  real chip_delay     = 2.0;      // adc_clk edges from reset release to the chip's first sample
  real timing_drift   = 0.0;      // ADC samples per slot
  int  edge_count     = -1;       // rising edges since the last rst_n release
  int  grid_shift     = 0;        // ADC samples by which an MBIST run moved the chip's slot grid
  int  tx_slot        = -1;
  int  tx_j           = 0;
  bit  clock_held     = 1'b0;     // adc_clk is driven by the scan test
  event sample_tick;
  event slot_tick;

  // CLOCK
  initial begin
    real next_edge;
    adc_clk = 1'b0;
    next_edge = 13.0;
    forever begin
      #(next_edge - $realtime);
      if (!clock_held) adc_clk = ~adc_clk;
      next_edge = next_edge + 0.5 * period_ns / (1.0 + ppm * 1.0e-6);
    end
  end

  // MODEL STREAM
  // In stream mode the ADC bus carries the model's samples, numbered from the first sample that the
  // chip captures after its adc_clk reset ends.
  localparam int STREAM_SIZE = 65536;
  bit          stream_mode   = 1'b0;
  int          stream_length = 0;
  logic [15:0] stream [STREAM_SIZE];

  task automatic load_stream(input string file, input int length);
    $readmemh(file, stream);
    stream_length = length;
    if (length > STREAM_SIZE || $isunknown(stream[0]) || $isunknown(stream[length - 1]))
      fail($sformatf("ADC stream %s: %0d samples not read", file, length));
  endtask

  // SAMPLE INDEX ALIGNED TO THE CHIP RESET
  // The reset synchronizer releases the capture registers at the second rising edge after rst_n rises,
  // so the chip's first sample is taken at the third (edge_count 2, the chip delay). One block counts
  // the edges and drives the bus, so the drive always sees this edge's count.
  bit counting = 1'b0;

  always @(negedge rst_n) begin
    counting = 1'b0;
    edge_count = -1;
    grid_shift = 0;
    tx_slot = -1;
  end

  always @(posedge adc_clk) begin
    int value_i;
    int value_q;
    int next_index;
    if (rst_n && !counting) begin
      counting = 1'b1;
      edge_count = -1;
    end
    if (counting) begin
      int position;
      edge_count++;
      position = edge_count - 3 - int'(chip_delay) - grid_shift;
      if (position >= 0) begin
        tx_slot = position / ADC_PER_SLOT;
        tx_j = (position % ADC_PER_SLOT) / ADC_PER_SAMPLE;
        if (position % ADC_PER_SAMPLE == 0) ->sample_tick;
        if (position % ADC_PER_SLOT == 0) ->slot_tick;
      end
    end

    // SAMPLE DRIVE, 5 ns after the edge for the next edge
    next_index = counting ? edge_count + 1 : -1000000;
    if (stream_mode) begin
      int sample;
      sample = next_index - int'(chip_delay);
      value_i = 0;
      value_q = 0;
      if (sample >= 0 && sample < stream_length) begin
        value_i = int'(stream[sample][15:8]);
        value_q = int'(stream[sample][7:0]);
      end
    end else begin
      sample_value(next_index - grid_shift, value_i, value_q);
    end
    #5;
    adc_i = value_i[7:0];
    adc_q = value_q[7:0];
  end

  // NOISE
  function automatic real gaussian();
    real sum;
    sum = 0.0;
    for (int i = 0; i < 12; i++) sum += real'($urandom_range(0, 65535)) / 65536.0;
    gaussian = sum - 6.0;
  endfunction

  function automatic int quantize(input real value);
    int rounded;
    rounded = $rtoi(value + 1000.5) - 1000;
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    quantize = rounded;
  endfunction

  // RAISED-COSINE PULSE, roll-off 0.5, cut off at four symbols, by 1/128 ADC sample
  localparam int  PULSE_STEPS = 128;
  localparam int  PULSE_SPAN  = 64;               // ADC samples, four symbols
  localparam real PI = 3.14159265358979;
  real pulse_table [PULSE_SPAN * PULSE_STEPS + 1];

  initial begin
    for (int i = 0; i <= PULSE_SPAN * PULSE_STEPS; i++) begin
      real tau;
      real sinc;
      tau = real'(i) / real'(PULSE_STEPS) / 16.0;
      sinc = (i == 0) ? 1.0 : $sin(PI * tau) / (PI * tau);
      if (i == 16 * PULSE_STEPS) pulse_table[i] = 0.0;
      else pulse_table[i] = sinc * $cos(0.5 * PI * tau) / (1.0 - tau * tau);
    end
  end

  function automatic real pulse(input real distance);
    int index;
    index = $rtoi((distance < 0.0 ? -distance : distance) * real'(PULSE_STEPS) + 0.5);
    pulse = (index > PULSE_SPAN * PULSE_STEPS) ? 0.0 : pulse_table[index];
  endfunction

  // BURST WAVEFORM
  // Symbol k of slot s is centred on decimated sample 32 + 4k, which is ADC sample
  // 2048 s + 128 + 16k - 12 counted from the chip's first sample after its reset.
  function automatic void sample_value(input int index, output int value_i, output int value_q);
    real burst_i;
    real burst_q;
    burst_i = 0.0;
    burst_q = 0.0;
    if (index >= 0) begin
      int  slot;
      real first_centre;
      slot = index / ADC_PER_SLOT;
      for (int near = slot - 1; near <= slot; near++) begin
        if (near >= 0 && near < SLOT_CAPACITY && plan_burst[near]) begin
          real sum_i;
          real sum_q;
          real angle;
          int  first_k;
          int  last_k;
          first_centre = real'(near * ADC_PER_SLOT) - 12.0 + chip_delay + timing_drift * real'(near)
                       + real'(ADC_PER_SAMPLE * FIRST_SYMBOL);
          first_k = $rtoi($ceil((real'(index) - first_centre - real'(PULSE_SPAN)) / 16.0));
          last_k  = $rtoi($floor((real'(index) - first_centre + real'(PULSE_SPAN)) / 16.0));
          if (first_k < 0) first_k = 0;
          if (last_k > BURST_SYMBOLS - 1) last_k = BURST_SYMBOLS - 1;
          sum_i = 0.0;
          sum_q = 0.0;
          for (int k = first_k; k <= last_k; k++) begin
            logic [1:0] bits;
            real        weight;
            bits = (k < UW_SYMBOLS) ? uw_symbol[k] : plan_payload[near][k - UW_SYMBOLS];
            weight = pulse(real'(index) - first_centre - 16.0 * real'(k));
            sum_i += bits[1] ? -weight : weight;
            sum_q += bits[0] ? -weight : weight;
          end
          angle = plan_phase[near] * PI / 180.0
                + 2.0 * PI * plan_offset[near] * real'(bin_step) / 65536.0 / 16.0 * (real'(index) - first_centre);
          burst_i += amplitude * (sum_i * $cos(angle) - sum_q * $sin(angle));
          burst_q += amplitude * (sum_q * $cos(angle) + sum_i * $sin(angle));
        end
      end
    end
    value_i = quantize(burst_i + dc_level + noise_sigma * gaussian());
    value_q = quantize(burst_q + dc_level + noise_sigma * gaussian());
  endfunction

  // SCHEDULING HELPERS
  task automatic wait_sample(input int slot, input int j);
    while (tx_slot < slot || (tx_slot == slot && tx_j < j)) @(sample_tick);
  endtask

endmodule
