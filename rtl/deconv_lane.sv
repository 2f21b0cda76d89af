// One deconvolution lane. A start loads the work-item counter, and the lane then takes one
// item per cycle: it reads rows o to o+2 of one strip from the window store (o is the item's
// crossing offset), subtracts the pedestal and forms d = w1 s(c) + w2 s(c-1) + w3 s(c-2) over
// four register stages. Pedestal and threshold are read once per strip and the weights once per
// trigger, so a register write during a trigger gives each strip its old or its new value.
module deconv_lane #(
    parameter  int LANE        = 0,
    parameter  int LANES       = 4,
    parameter  int WINDOWS     = 3,
    localparam int ITEMS       = 96 / LANES,
    localparam int FIRST_ITEM  = LANE * ITEMS,
    localparam int FIRST_STRIP = FIRST_ITEM / 3,
    localparam int STRIPS      = (FIRST_ITEM + ITEMS - 1) / 3 - FIRST_STRIP + 1
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         start,
    input  logic [1:0]                   start_window,
    input  logic [STRIPS*WINDOWS*40-1:0] samples,
    input  logic [STRIPS*8-1:0]          pedestals,
    input  logic [STRIPS*12-1:0]         thresholds,
    input  logic [17:0]                  weights,
    input  logic [7:0]                   tail_pedestal,
    input  logic [11:0]                  tail_threshold,
    output logic [7:0]                   head_pedestal,
    output logic [11:0]                  head_threshold,
    output logic                         item_first,
    output logic                         item_last,
    output logic [1:0]                   item_offset,
    output logic signed [15:0]           item_value,
    output logic [11:0]                  item_threshold
);

    localparam int         FIRST_OFFSET = FIRST_ITEM % 3;
    localparam bit         HEAD_SPLIT   = FIRST_OFFSET != 0;
    localparam bit         TAIL_SPLIT   = (FIRST_ITEM + ITEMS) % 3 != 0;
    localparam logic [4:0] LAST_COUNT   = 5'(ITEMS - 1);
    localparam int         STRIP_BITS   = STRIPS > 8 ? 4 : 3;

    // Strip views of the inputs
    logic [39:0] strip_rows [STRIPS][WINDOWS];
    logic [7:0]  strip_pedestal [STRIPS];
    logic [11:0] strip_threshold [STRIPS];
    logic [7:0]  following_pedestal [STRIPS];
    logic [11:0] following_threshold [STRIPS];

    for (genvar s = 0; s < STRIPS; s++) begin : gen_strip
        for (genvar w = 0; w < WINDOWS; w++) begin : gen_window
            assign strip_rows[s][w] = samples[(s*WINDOWS + w)*40 +: 40];
        end

        assign strip_pedestal[s] = pedestals[8*s +: 8];
        assign strip_threshold[s] = thresholds[12*s +: 12];

        // The last strip of a lane whose items run on into the next lane takes the values
        // that the next lane read at the start, so both halves of the strip agree.
        if (s == STRIPS - 1) begin : gen_end
            assign following_pedestal[s] = '0;
            assign following_threshold[s] = '0;
        end else if (s == STRIPS - 2 && TAIL_SPLIT) begin : gen_shared
            assign following_pedestal[s] = tail_pedestal;
            assign following_threshold[s] = tail_threshold;
        end else begin : gen_own
            assign following_pedestal[s] = pedestals[8*(s+1) +: 8];
            assign following_threshold[s] = thresholds[12*(s+1) +: 12];
        end
    end

    // Work-item counter. The strip and window of the current item are also kept as one
    // one-hot select of STRIPS x WINDOWS bits, so that each select bit drives only the 40
    // bits of one strip in one window.
    logic                      run_active;
    logic [STRIPS*WINDOWS-1:0] run_select;
    logic [STRIP_BITS-1:0]     run_strip;
    logic [1:0]                run_offset;
    logic [4:0]                run_count;
    logic [7:0]                run_pedestal;
    logic [11:0]               run_threshold;
    logic [WINDOWS-1:0]        start_select;

    for (genvar w = 0; w < WINDOWS; w++) begin : gen_start_select
        assign start_select[w] = start_window == 2'(w);
    end

    // The lanes' counters are identical, and merged they would drive the multiplexers of
    // every lane from one register across the slice, so synthesis must keep each copy.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_active <= 1'b0;
            run_select <= '0;
            run_strip <= '0;
            run_offset <= '0;
            run_count <= '0;
        end else if (start) begin
            run_active <= 1'b1;
            run_select <= (STRIPS*WINDOWS)'(start_select);
            run_strip <= '0;
            run_offset <= 2'(FIRST_OFFSET);
            run_count <= '0;
            assert (!run_active || run_count == LAST_COUNT) else $error("deconv_lane: start while the lane is busy");
        end else if (run_active) begin
            if (run_count == LAST_COUNT) begin
                run_active <= 1'b0;
            end else if (run_offset == 2'd2) begin
                run_count <= run_count + 5'd1;
                run_offset <= 2'd0;
                run_select <= run_select << WINDOWS;
                run_strip <= run_strip + 1'b1;
            end else begin
                run_count <= run_count + 5'd1;
                run_offset <= run_offset + 2'd1;
            end
        end
    end

    // Pedestal and threshold of the current strip
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_pedestal <= '0;
            run_threshold <= '0;
        end else if (start) begin
            run_pedestal <= strip_pedestal[0];
            run_threshold <= strip_threshold[0];
        end else if (run_active && run_count != LAST_COUNT && run_offset == 2'd2) begin
            run_pedestal <= following_pedestal[run_strip];
            run_threshold <= following_threshold[run_strip];
        end
    end

    // Values of the first strip, kept for the previous lane
    if (HEAD_SPLIT) begin : gen_head
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head_pedestal <= '0;
                head_threshold <= '0;
            end else if (start) begin
                head_pedestal <= strip_pedestal[0];
                head_threshold <= strip_threshold[0];
            end
        end
    end else begin : gen_no_head
        assign head_pedestal = '0;
        assign head_threshold = '0;
    end

    // Stage A: window read
    logic [39:0] selected_rows;
    logic [23:0] item_rows;

    always_comb begin
        selected_rows = '0;
        for (int k = 0; k < STRIPS; k++) begin
            for (int w = 0; w < WINDOWS; w++) begin
                selected_rows = selected_rows | ({40{run_select[k*WINDOWS + w]}} & strip_rows[k][w]);
            end
        end
    end

    always_comb begin
        case (run_offset)
            2'd0:    item_rows = selected_rows[23:0];
            2'd1:    item_rows = selected_rows[31:8];
            default: item_rows = selected_rows[39:16];
        endcase
    end

    logic        a_first;
    logic        a_last;
    logic [1:0]  a_offset;
    logic [23:0] a_rows;
    logic [7:0]  a_pedestal;
    logic [11:0] a_threshold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_first <= 1'b0;
            a_last <= 1'b0;
            a_offset <= '0;
            a_rows <= '0;
            a_pedestal <= '0;
            a_threshold <= '0;
        end else begin
            a_first <= run_active && run_count == 5'd0;
            a_last <= run_active && run_count == LAST_COUNT;
            a_offset <= run_offset;
            a_rows <= item_rows;
            a_pedestal <= run_pedestal;
            a_threshold <= run_threshold;
        end
    end

    // Stage B: pedestal subtraction, weights taken for the whole trigger
    logic signed [8:0] raw_oldest;
    logic signed [8:0] raw_middle;
    logic signed [8:0] raw_newest;
    logic signed [8:0] pedestal;

    assign raw_oldest = {1'b0, a_rows[7:0]};
    assign raw_middle = {1'b0, a_rows[15:8]};
    assign raw_newest = {1'b0, a_rows[23:16]};
    assign pedestal = {1'b0, a_pedestal};

    logic              b_first;
    logic              b_last;
    logic [1:0]        b_offset;
    logic [11:0]       b_threshold;
    logic signed [8:0] b_oldest;
    logic signed [8:0] b_middle;
    logic signed [8:0] b_newest;
    logic [26:0]       trigger_digits;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_first <= 1'b0;
            b_last <= 1'b0;
            b_offset <= '0;
            b_threshold <= '0;
            b_oldest <= '0;
            b_middle <= '0;
            b_newest <= '0;
        end else begin
            b_first <= a_first;
            b_last <= a_last;
            b_offset <= a_offset;
            b_threshold <= a_threshold;
            b_oldest <= raw_oldest - pedestal;
            b_middle <= raw_middle - pedestal;
            b_newest <= raw_newest - pedestal;
        end
    end

    // Each weight is kept as three radix-4 Booth digits, {negative, two, one} per digit, so
    // that a product is the sum of three selected multiples of the sample.
    function automatic logic [8:0] booth_digits(input logic [5:0] weight);
        logic [6:0] bits;
        logic [2:0] triple;

        bits = {weight, 1'b0};
        for (int i = 0; i < 3; i++) begin
            triple = bits[2*i +: 3];
            case (triple)
                3'b001, 3'b010: booth_digits[3*i +: 3] = 3'b001;
                3'b011:         booth_digits[3*i +: 3] = 3'b010;
                3'b100:         booth_digits[3*i +: 3] = 3'b110;
                3'b101, 3'b110: booth_digits[3*i +: 3] = 3'b101;
                default:        booth_digits[3*i +: 3] = 3'b000;
            endcase
        end
    endfunction

    function automatic logic signed [14:0] booth_product(input logic [8:0] digits,
                                                         input logic signed [8:0] sample);
        logic signed [9:0]  multiple;
        logic signed [9:0]  part;
        logic signed [14:0] wide;
        logic        [14:0] carries;

        booth_product = '0;
        carries = '0;
        for (int i = 0; i < 3; i++) begin
            if (digits[3*i]) begin
                multiple = {sample[8], sample};
            end else if (digits[3*i+1]) begin
                multiple = {sample, 1'b0};
            end else begin
                multiple = '0;
            end
            part = digits[3*i+2] ? ~multiple : multiple;
            wide = {{5{part[9]}}, part};
            booth_product = booth_product + (wide <<< (2*i));
            carries[2*i] = digits[3*i+2];
        end
        booth_product = booth_product + carries;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_digits <= '0;
        end else if (a_first) begin
            trigger_digits <= {booth_digits(weights[17:12]), booth_digits(weights[11:6]), booth_digits(weights[5:0])};
        end
    end

    // Stage C: products
    logic               c_first;
    logic               c_last;
    logic [1:0]         c_offset;
    logic [11:0]        c_threshold;
    logic signed [14:0] c_product_1;
    logic signed [14:0] c_product_2;
    logic signed [14:0] c_product_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_first <= 1'b0;
            c_last <= 1'b0;
            c_offset <= '0;
            c_threshold <= '0;
            c_product_1 <= '0;
            c_product_2 <= '0;
            c_product_3 <= '0;
        end else begin
            c_first <= b_first;
            c_last <= b_last;
            c_offset <= b_offset;
            c_threshold <= b_threshold;
            c_product_1 <= booth_product(trigger_digits[8:0], b_newest);
            c_product_2 <= booth_product(trigger_digits[17:9], b_middle);
            c_product_3 <= booth_product(trigger_digits[26:18], b_oldest);
        end
    end

    // Stage D: sum
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            item_first <= 1'b0;
            item_last <= 1'b0;
            item_offset <= '0;
            item_threshold <= '0;
            item_value <= '0;
        end else begin
            item_first <= c_first;
            item_last <= c_last;
            item_offset <= c_offset;
            item_threshold <= c_threshold;
            item_value <= c_product_1 + c_product_2 + c_product_3;
        end
    end

endmodule
