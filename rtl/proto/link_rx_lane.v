module link_rx_lane (
    input  wire        clk,
    input  wire [3:0]  gear,
    input  wire        extract,
    input  wire [3:0]  position,
    input  wire [1:0]  word_delay,
    input  wire        restart_check,

    output reg  [15:0] word,
    output reg         word_good,
    output reg         header_error,
    output reg         parity_error,
    output reg  [15:0] aligned_word,
    output reg         aligned_good,
    output reg         aligned_marker
);

    // bit window, oldest bit at the top
    reg  [31:0] window = 32'b0;
    wire [31:0] window_next = {window[27:0], gear[0], gear[1], gear[2], gear[3]};

    always @(posedge clk)
        window <= window_next;

    wire [31:0] window_moved = window << position;
    wire [15:0] picked       = window_moved[31:16];
    wire [1:0]  header       = picked[15:14];

    // Parity and header form are kept for every bit position, one cycle ahead of the
    // pick. The window moves by four bits a cycle, so position p inherits the result
    // of p + 4, and only positions 12 to 15 are computed from the incoming bits.
    reg  [15:0] parity_at = 16'hffff;
    reg  [15:0] form_at   = 16'h0000;
    wire [15:0] parity_next;
    wire [15:0] form_next;

    assign parity_next[11:0] = parity_at[15:4];
    assign form_next[11:0]   = form_at[15:4];

    genvar p;
    generate
        for (p = 12; p < 16; p = p + 1) begin : incoming
            wire [15:0] candidate = window_next[31 - p -: 16];

            assign parity_next[p] = ~^candidate[13:0];
            assign form_next[p]   = (candidate[15:14] == 2'b01) ||
                                    (candidate[15:14] == 2'b10 && !candidate[1]);
        end
    endgenerate

    // The header alternation is formed afresh for every position a cycle ahead, against
    // the last header as it is now. That header changes only on an extraction, and
    // extractions are at least two cycles apart. The one exception is the slot grid shift
    // of lane 0, whose restart clears last_valid for the word that follows at once, and
    // the other lanes are not hunting then.
    reg  [1:0]  last_header = 2'b00;
    wire [15:0] alternates_next;

    generate
        for (p = 0; p < 16; p = p + 1) begin : header_change
            assign alternates_next[p] = window_next[31 - p -: 2] != last_header;
        end
    endgenerate

    always @(posedge clk) begin
        parity_at     <= parity_next;
        form_at       <= form_next;
    end

    // Word checks at the pick position, selected a cycle ahead into registers so that the
    // 16-way select is off the path into the good flags. The selection matches the one at
    // the pick because position holds for at least one cycle before every extraction whose
    // checks are used: the lock search moves it two cycles after an extraction, and a grid
    // shift or slip of lane 0 is followed by a skipped word or by a locked lane.
    reg parity_ok = 1'b0;
    reg form_ok = 1'b0;
    reg alternates_picked = 1'b0;

    always @(posedge clk) begin
        parity_ok <= parity_next[position];
        form_ok <= form_next[position];
        alternates_picked <= alternates_next[position];
    end

    reg        last_valid  = 1'b0;

    wire alternates = !last_valid || alternates_picked;
    wire header_ok  = form_ok && alternates;

    // word delay for lane alignment
    reg [15:0] history [0:3];
    reg [3:0]  history_good;
    integer i;

    // The good flag and marker after the word delay are registered with the word rather
    // than selected behind it. This matches the selection because the word delay is set
    // at least one extraction before the checks that use them and then held until a loss.
    wire        good_now = header_ok && parity_ok;
    wire [3:0]  good_next = {history_good[2:0], good_now};
    wire [3:0]  marker_next = {history[2][1], history[1][1], history[0][1], picked[1]};

    always @(posedge clk) begin
        if (extract) begin
            word           <= picked;
            header_error   <= !header_ok;
            parity_error   <= !parity_ok;
            word_good      <= good_now;
            last_header    <= header;
            last_valid     <= !restart_check;

            history[0]     <= picked;
            history_good   <= good_next;
            aligned_good   <= good_next[word_delay];
            aligned_marker <= marker_next[word_delay];
            for (i = 1; i < 4; i = i + 1)
                history[i] <= history[i - 1];
        end else if (restart_check) begin
            last_valid <= 1'b0;
        end
    end

    always @(*)
        aligned_word = history[word_delay];

endmodule
