// Peak finding on the lanes' d values. Each item is compared with its threshold and with the
// lane's previous item, and the two result bits shift into a register of N places per lane, so
// after a trigger's last item every item sits at a fixed place and the flags of all 32 strips
// are read off in the cycle where ready is high. A strip whose items fall to two lanes is joined
// by comparing the earlier lane's last value with the later lane's first, which it holds.
module peak_detect #(
    parameter  int LANES = 4,
    localparam int ITEMS = 96 / LANES
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [LANES-1:0]    item_first,
    input  logic [LANES-1:0]    item_last,
    input  logic [2*LANES-1:0]  item_offset,
    input  logic [16*LANES-1:0] item_value,
    input  logic [12*LANES-1:0] item_threshold,
    output logic                ready,
    output logic [31:0]         above,
    output logic [31:0]         hit,
    output logic [31:0]         pileup
);

    logic [95:0]          item_over;
    logic [95:0]          item_compare;
    logic [16*LANES+15:0] head_values;
    logic [LANES-1:0]     lane_join;

    assign head_values[16*LANES +: 16] = '0;

    for (genvar l = 0; l < LANES; l++) begin : gen_lane
        localparam bit HEAD_SPLIT = (l * ITEMS) % 3 != 0;
        localparam bit TAIL_SPLIT = ((l + 1) * ITEMS) % 3 != 0;

        logic signed [15:0] value;
        logic signed [15:0] threshold;
        logic signed [15:0] previous;
        logic               over;
        logic               compare;
        logic [ITEMS-1:0]   over_shift;
        logic [ITEMS-1:0]   compare_shift;

        assign value = item_value[16*l +: 16];
        assign threshold = {4'b0000, item_threshold[12*l +: 12]};
        assign over = value > threshold;

        // Offset 1 is d(K) against d(K-1), offset 2 is d(K) against d(K+1)
        assign compare = item_offset[2*l +: 2] == 2'd1 ? value > previous : previous > value;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                previous <= '0;
                over_shift <= '0;
                compare_shift <= '0;
            end else begin
                previous <= value;
                over_shift <= {over_shift[ITEMS-2:0], over};
                compare_shift <= {compare_shift[ITEMS-2:0], compare};
            end
        end

        if (HEAD_SPLIT) begin : gen_head
            logic signed [15:0] head;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    head <= '0;
                end else if (item_first[l]) begin
                    head <= value;
                end
            end

            assign head_values[16*l +: 16] = head;
        end else begin : gen_no_head
            assign head_values[16*l +: 16] = '0;
        end

        // Join with the next lane's first item. With one item of the strip left here that
        // item is d(K-1) and the next lane starts with d(K), with two it is d(K) against d(K+1).
        if (TAIL_SPLIT) begin : gen_tail
            localparam bit ONE_LEFT = ((l + 1) * ITEMS) % 3 == 1;

            logic signed [15:0] next_head;
            logic               joined;

            assign next_head = head_values[16*(l+1) +: 16];
            assign lane_join[l] = joined;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    joined <= 1'b0;
                end else if (ONE_LEFT) begin
                    joined <= next_head > value;
                end else begin
                    joined <= value > next_head;
                end
            end
        end else begin : gen_no_tail
            assign lane_join[l] = 1'b0;
        end

        // Item places: the last item is at place 0
        for (genvar c = 0; c < ITEMS; c++) begin : gen_item
            assign item_over[l*ITEMS + c] = over_shift[ITEMS-1-c];

            if (c == 0 && l > 0 && HEAD_SPLIT) begin : gen_joined
                assign item_compare[l*ITEMS + c] = lane_join[l-1];
            end else begin : gen_local
                assign item_compare[l*ITEMS + c] = compare_shift[ITEMS-1-c];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= item_last[0];
        end
    end

    // Strip flags
    for (genvar j = 0; j < 32; j++) begin : gen_strip
        assign above[j] = item_over[3*j+1];
        assign hit[j] = item_over[3*j+1] & item_compare[3*j+1] & item_compare[3*j+2];
        assign pileup[j] = hit[j] & (item_over[3*j] | item_over[3*j+2]);
    end

endmodule
