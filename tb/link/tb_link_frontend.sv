// front-end serializer: eight lanes of 16-bit words, forwarded clock centered
module tb_link_frontend #(
    parameter int FRAME = 2048
) (
    output logic       clk_pad,
    output logic [7:0] data_pad
);

    int     offset_bits = 0;
    int     skew_bits [8] = '{default: 0};
    bit     running = 0;
    real    offset_ppm = 0.0;
    bit     constant_samples = 0;
    logic [11:0] constant_value = 12'h5a3;

    // half-rate tone on lane 0, and frames without markers
    bit     tone = 0;
    int     tone_lane = 0;
    logic [11:0] tone_marked = 12'h500;
    logic [11:0] tone_other = 12'hb00;
    bit     markers = 1;

    // error burst
    int     error_lane = 0;
    int     error_words = 0;
    bit     error_header = 0;

    longint bit_count = 0;

    // lanes whose word was sent with an error, by sample index
    logic [7:0] corrupted [longint];

    // input markers, the time of the first bit on lane 0 and the sample index
    realtime marker_time [$];
    longint  marker_index [$];

    function automatic logic [11:0] component(longint index, int lane);
        longint unsigned h;
        if (constant_samples)
            return constant_value;
        if (tone && lane == tone_lane)
            return (index % 2 == 0) ? tone_marked : tone_other;
        h = index * 64'h9e3779b97f4a7c15 + lane * 64'hc2b2ae3d27d4eb4f;
        h = h ^ (h >> 29);
        h = h * 64'hbf58476d1ce4e5b9;
        return h[43:32];
    endfunction

    // a word that fails its checks reaches the core as a zero component
    function automatic logic [11:0] delivered(longint index, int lane);
        if (corrupted.exists(index) && corrupted[index][lane])
            return 12'd0;
        return component(index, lane);
    endfunction

    function automatic logic [15:0] word(longint index, int lane);
        logic [15:0] w;
        logic marker;
        marker = markers && (index % FRAME) == 0;
        w[15:14] = (index % 2 == 0) ? 2'b01 : 2'b10;
        w[13:2]  = component(index, lane);
        w[1]     = marker;
        w[0]     = ^w[13:1];
        return w;
    endfunction

    initial begin
        clk_pad  = 0;
        data_pad = 0;
    end

    // bits are timed from their ideal start, because a delay rounded to 1 ps is 400 ppm of a bit
    realtime bit_start = -1.0;
    real     bit_period = 2.5;

    always begin
        if (!running) begin
            @(posedge running);
            bit_start = $realtime;
        end
        if (bit_start < 0.0)
            bit_start = $realtime;
        bit_period = 2.5 / (1.0 + offset_ppm * 1.0e-6);
        for (int l = 0; l < 8; l++) begin
            longint      position;
            longint      index;
            int          bit_in_word;
            logic [15:0] w;
            logic        value;
            position = bit_count - offset_bits - skew_bits[l];
            if (position < 0) begin
                data_pad[l] = 0;
            end else begin
                index       = position / 16;
                bit_in_word = int'(position % 16);
                w           = word(index, l);
                value       = w[15 - bit_in_word];
                if (error_words > 0 && l == error_lane &&
                    ((error_header && bit_in_word == 0) || (!error_header && bit_in_word == 15))) begin
                    value = !value;
                    if (!corrupted.exists(index))
                        corrupted[index] = 8'd0;
                    corrupted[index][l] = 1'b1;
                end
                data_pad[l] = value;
                if (l == 0 && bit_in_word == 0 && w[1]) begin
                    marker_time.push_back(bit_start + bit_period / 2.0);
                    marker_index.push_back(index);
                end
            end
        end
        if (error_words > 0 && (bit_count - offset_bits - skew_bits[error_lane]) % 16 == 15)
            error_words--;
        #(bit_start + bit_period / 2.0 - $realtime);
        clk_pad = (bit_count % 2 == 0);
        bit_start += bit_period;
        #(bit_start - $realtime);
        bit_count++;
    end

endmodule
