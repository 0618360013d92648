module lane_gather #(
    parameter DEPTH = 16,
    parameter SLOT_BITS = 4,
    parameter ROUND_BITS = 2
) (
    input  wire                         clk,
    input  wire                         rst,

    input  wire                         start,
    input  wire                         start_kind,
    input  wire                         start_buffer,
    output wire                         idle,

    input  wire [214:0]                 turn_x,
    input  wire [214:0]                 turn_y,
    input  wire [171:0]                 half_size,
    input  wire [3:0]                   turn_ready,

    output wire [7:0]                   bank_re,
    output wire [55:0]                  bank_raddr,
    input  wire [287:0]                 bank_rdata,

    output wire [DEPTH-1:0]             sum_valid,
    output wire [18*DEPTH-1:0]          sum_value,
    output wire [ROUND_BITS*DEPTH-1:0]  sum_round,
    output wire [DEPTH-1:0]             sum_kind,
    output wire [DEPTH-1:0]             sum_urgent,
    input  wire [DEPTH-1:0]             sum_take
);

genvar s;
genvar n;
integer i;

reg kind;
reg buffer;

always @(posedge clk) begin
    if (start) begin
        kind <= start_kind;
        buffer <= start_buffer;
    end
end

// slot requests and bank grants, grant[DEPTH n + s]
wire [8*DEPTH-1:0]   request;
wire [8*DEPTH-1:0]   grant;
wire [6*DEPTH-1:0]   slot_address;
wire [DEPTH-1:0]     slot_half;
wire [DEPTH-1:0]     slot_sign;
wire [DEPTH-1:0]     slot_first;
wire [DEPTH-1:0]     slot_last;
wire [DEPTH-1:0]     slot_idle;

// returned words, two cycles after the grant
reg  [DEPTH-1:0]     return_slot [0:7];
reg  [7:0]           return_sign;
reg  [7:0]           return_first;
reg  [7:0]           return_last;
reg  [7:0]           return_kind;
reg  [17:0]          return_data [0:7];

generate
    for (s = 0; s < DEPTH; s = s + 1) begin : g_slot
        localparam integer COUNT = (43 - s + DEPTH - 1) / DEPTH;
        localparam integer LAST = COUNT - 1;
        localparam [ROUND_BITS-1:0] LAST_ROUND = LAST[ROUND_BITS-1:0];
        integer r;

        // field walk, the round one-hot
        reg                  walking;
        reg [COUNT-1:0]      round;
        reg [1:0]            corner;
        reg [4:0]            field_x;
        reg [4:0]            field_y;
        reg [3:0]            field_h;
        reg                  field_ready;

        always @* begin
            field_x = 5'd0;
            field_y = 5'd0;
            field_h = 4'd0;
            field_ready = 1'b0;
            for (r = 0; r < COUNT; r = r + 1) begin
                if (round[r]) begin
                    field_x = turn_x[5*(s + DEPTH*r) +: 5];
                    field_y = turn_y[5*(s + DEPTH*r) +: 5];
                    field_h = half_size[4*(s + DEPTH*r) +: 4];
                    field_ready = turn_ready[(s + DEPTH*r) / 11];
                end
            end
        end

        // box corners, column and row -1 read as 0 and are skipped
        wire [4:0] high_u = 5'd16 + field_x + {1'b0, field_h};
        wire [4:0] high_v = 5'd16 + field_y + {1'b0, field_h};
        wire [5:0] low_u = 6'd15 + {field_x[4], field_x} - {2'd0, field_h};
        wire [5:0] low_v = 6'd15 + {field_y[4], field_y} - {2'd0, field_h};
        wire       low_u_outside = low_u[5];
        wire       low_v_outside = low_v[5];
        wire [4:0] corner_u = corner[0] ? low_u[4:0] : high_u;
        wire [4:0] corner_v = corner[1] ? low_v[4:0] : high_v;
        wire [2:0] corner_bank;
        wire [5:0] corner_address;

        lane_bank_map u_map (
            .word    (corner_u[4:1]),
            .row     (corner_v),
            .bank    (corner_bank),
            .address (corner_address)
        );

        wire       walk_last = (corner == 2'd3) |
                               (corner == 2'd2 & low_u_outside) |
                               (corner == 2'd1 & low_v_outside) |
                               (corner == 2'd0 & low_u_outside & low_v_outside);
        wire [1:0] walk_next = (corner == 2'd0 && low_u_outside) ? 2'd2 : corner + 2'd1;
        wire       walk_valid = walking & field_ready;
        wire [7:0] walk_onehot = 8'd1 << corner_bank;
        wire       walk_sign = corner[0] ^ corner[1];
        wire       walk_first = corner == 2'd0;

        // two-entry request queue, current and next corner
        // payload: bank one-hot, address, half, sign, first, last
        wire [17:0] walk_payload = {walk_onehot, corner_address, corner_u[0], walk_sign, walk_first, walk_last};
        reg         current_valid;
        reg  [7:0]  current_request;
        reg  [17:0] current_payload;
        reg         next_valid;
        reg  [17:0] next_payload;
        reg         pending;
        reg         granted;

        always @* begin
            granted = 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
                granted = granted | grant[DEPTH*i + s];
            end
        end

        // Each next state is formed for a grant and for none before the grant is known, so
        // the grant only picks one of them and the arbitration loop stays short.
        // A slot holds one box sum for the multiplier, so its next last corner waits
        // until that sum has been taken.
        wire        take = sum_take[s];
        wire        refill_valid = next_valid | walk_valid;
        wire [17:0] refill_payload = next_valid ? next_payload : walk_payload;

        wire        granted_pending = pending ? !take : current_payload[0];
        wire        granted_enable = refill_valid & !(refill_payload[0] & granted_pending);
        wire [7:0]  granted_request = granted_enable ? refill_payload[17:10] : 8'd0;
        wire        granted_next = next_valid & walk_valid;

        wire        held_pending = pending & !take;
        wire        held_valid = current_valid | refill_valid;
        wire [17:0] held_payload = current_valid ? current_payload : refill_payload;
        wire        held_enable = held_valid & !(held_payload[0] & held_pending);
        wire [7:0]  held_request = held_enable ? held_payload[17:10] : 8'd0;
        wire        held_next_load = current_valid ? (!next_valid & walk_valid) : (next_valid & walk_valid);
        wire        held_next_valid = current_valid ? (next_valid | walk_valid) : (next_valid & walk_valid);
        wire        held_walk_taken = current_valid ? (walk_valid & !next_valid) : walk_valid;

        wire        walk_taken = granted ? walk_valid : held_walk_taken;
        wire        next_load = granted ? granted_next : held_next_load;

        always @(posedge clk) begin
            if (rst) begin
                current_valid <= 1'b0;
                current_request <= 8'd0;
                next_valid <= 1'b0;
                pending <= 1'b0;
            end else begin
                current_valid <= granted ? refill_valid : held_valid;
                current_request <= granted ? granted_request : held_request;
                next_valid <= granted ? granted_next : held_next_valid;
                pending <= granted ? granted_pending : held_pending;
            end
        end

        always @(posedge clk) begin
            current_payload <= granted ? refill_payload : held_payload;
            if (next_load) begin
                next_payload <= walk_payload;
            end
        end

        always @(posedge clk) begin
            if (rst) begin
                walking <= 1'b0;
                round <= {{COUNT-1{1'b0}}, 1'b1};
                corner <= 2'd0;
            end else if (start) begin
                walking <= 1'b1;
                round <= {{COUNT-1{1'b0}}, 1'b1};
                corner <= 2'd0;
            end else if (walk_taken) begin
                if (walk_last) begin
                    corner <= 2'd0;
                    if (round[COUNT-1]) begin
                        walking <= 1'b0;
                    end else begin
                        round <= round << 1;
                    end
                end else begin
                    corner <= walk_next;
                end
            end
        end

        for (n = 0; n < 8; n = n + 1) begin : g_request
            assign request[DEPTH*n + s] = current_request[n];
        end

        assign slot_address[6*s +: 6] = current_payload[9:4];
        assign slot_half[s] = current_payload[3];
        assign slot_sign[s] = current_payload[2];
        assign slot_first[s] = current_payload[1];
        assign slot_last[s] = current_payload[0];
        assign slot_idle[s] = !walking & !current_valid & !next_valid;

        // box sum, modulo 2^18 since every complete sum fits
        reg                  hit;
        reg [17:0]           operand;
        reg                  operand_sign;
        reg                  operand_first;
        reg                  operand_last;
        reg                  operand_kind;

        always @* begin
            hit = 1'b0;
            operand = 18'd0;
            operand_sign = 1'b0;
            operand_first = 1'b0;
            operand_last = 1'b0;
            operand_kind = 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
                if (return_slot[i][s]) begin
                    hit = 1'b1;
                    operand = operand | return_data[i];
                    operand_sign = operand_sign | return_sign[i];
                    operand_first = operand_first | return_first[i];
                    operand_last = operand_last | return_last[i];
                    operand_kind = operand_kind | return_kind[i];
                end
            end
        end

        reg [17:0]           total;
        reg [ROUND_BITS-1:0] total_round;
        reg                  result_valid;
        reg [17:0]           result;
        reg [ROUND_BITS-1:0] result_round;
        reg                  result_kind;
        wire [17:0]          base = operand_first ? 18'd0 : total;
        wire [17:0]          accumulated = operand_sign ? base - operand : base + operand;

        always @(posedge clk) begin
            if (hit) begin
                total <= accumulated;
            end
            if (hit && operand_last) begin
                result <= accumulated;
                result_round <= total_round;
                result_kind <= operand_kind;
            end
        end

        always @(posedge clk) begin
            if (rst) begin
                total_round <= {ROUND_BITS{1'b0}};
                result_valid <= 1'b0;
            end else begin
                if (sum_take[s]) begin
                    result_valid <= 1'b0;
                end
                if (hit && operand_last) begin
                    result_valid <= 1'b1;
                    if (total_round == LAST_ROUND) begin
                        total_round <= {ROUND_BITS{1'b0}};
                    end else begin
                        total_round <= total_round + 1'b1;
                    end
                end
            end
        end

        assign sum_valid[s] = result_valid;
        assign sum_value[18*s +: 18] = result;
        assign sum_round[ROUND_BITS*s +: ROUND_BITS] = result_round;
        assign sum_kind[s] = result_kind;
        assign sum_urgent[s] = current_valid & current_payload[0] & pending;
    end
endgenerate

assign idle = &slot_idle;

// bank arbitration, lowest slot first
generate
    for (n = 0; n < 8; n = n + 1) begin : g_arbiter
        reg [DEPTH-1:0]     bank_grant;
        reg                 lower;
        reg [5:0]           address;
        reg [SLOT_BITS-1:0] slot;
        reg                 half;
        reg                 sign;
        reg                 first;
        reg                 last;

        always @* begin
            lower = 1'b0;
            for (i = 0; i < DEPTH; i = i + 1) begin
                bank_grant[i] = request[DEPTH*n + i] & !lower;
                lower = lower | request[DEPTH*n + i];
            end
        end

        always @* begin
            address = 6'd0;
            slot = {SLOT_BITS{1'b0}};
            half = 1'b0;
            sign = 1'b0;
            first = 1'b0;
            last = 1'b0;
            for (i = 0; i < DEPTH; i = i + 1) begin
                if (bank_grant[i]) begin
                    address = address | slot_address[6*i +: 6];
                    slot = slot | i[SLOT_BITS-1:0];
                    half = half | slot_half[i];
                    sign = sign | slot_sign[i];
                    first = first | slot_first[i];
                    last = last | slot_last[i];
                end
            end
        end

        assign grant[DEPTH*n +: DEPTH] = bank_grant;
        assign bank_re[n] = lower;
        assign bank_raddr[7*n +: 7] = {buffer, address};

        reg                 read_valid;
        reg [SLOT_BITS-1:0] read_slot;
        reg                 read_half;
        reg                 read_sign;
        reg                 read_first;
        reg                 read_last;
        reg                 read_kind;

        // the slot number becomes one-hot here so that the slots match it in one gate
        always @(posedge clk) begin
            if (rst) begin
                read_valid <= 1'b0;
                return_slot[n] <= {DEPTH{1'b0}};
            end else begin
                read_valid <= lower;
                return_slot[n] <= {{DEPTH-1{1'b0}}, read_valid} << read_slot;
            end
        end

        always @(posedge clk) begin
            read_slot <= slot;
            read_half <= half;
            read_sign <= sign;
            read_first <= first;
            read_last <= last;
            read_kind <= kind;
            return_sign[n] <= read_sign;
            return_first[n] <= read_first;
            return_last[n] <= read_last;
            return_kind[n] <= read_kind;
            return_data[n] <= read_half ? bank_rdata[36*n + 18 +: 18] : bank_rdata[36*n +: 18];
        end
    end
endgenerate

endmodule
