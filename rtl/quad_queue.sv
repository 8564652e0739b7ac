// Quad output queue
module quad_queue #(
    parameter int LANES = 4,
    parameter int META_WIDTH = 16,
    parameter int INDEX_WIDTH = $clog2(16 / LANES)
) (
    input  logic                         clk,
    input  logic                         reset,
    input  logic                         hold_next,

    input  logic [LANES-1:0]             pixel_valid,
    input  logic [LANES*INDEX_WIDTH-1:0] pixel_index,
    input  logic [LANES*64-1:0]          pixel_data,
    input  logic                         start_next,
    input  logic [4*META_WIDTH-1:0]      quad_meta,
    output logic                         overflow_next,

    input  logic                         out_ready,
    output logic                         out_valid,
    output logic [255:0]                 out_data,
    output logic [META_WIDTH-1:0]        out_meta,
    output logic [1:0]                   out_quad
);

    localparam int PIXELS = 16 / LANES;
    localparam int QUADS_PER_LANE = PIXELS / 4;
    localparam int ROWS = (LANES == 4) ? 2 : 1;

    logic                  pipe_hold_queue;
    logic [255:0]          quad_data [4*ROWS];
    logic [META_WIDTH-1:0] meta [4*ROWS];
    logic [4*ROWS-1:0]     complete;
    logic [1:0]            read_quad;
    logic                  head_available;
    logic                  load;
    logic                  first_pixel;
    logic                  row_start;
    logic [INDEX_WIDTH-1:0] lane_index [LANES];
    logic [1:0]            lane_quad [LANES];

    logic                  ready_port;
    logic                  last_quad_offered;
    logic                  output_was_idle;
    logic                  row_freed;
    logic                  row_held;

    // Find the quad that a lane's pixel belongs to
    function automatic logic [1:0] lane_column(int lane, logic [INDEX_WIDTH-1:0] index);
        if (QUADS_PER_LANE == 1)
            return 2'(lane);
        else
            return 2'(QUADS_PER_LANE * lane) + 2'(index[INDEX_WIDTH-1]);
    endfunction

    // Register the hold
    always_ff @(posedge clk) begin
        if (reset)
            pipe_hold_queue <= 1'b0;
        else
            pipe_hold_queue <= hold_next;
    end

    // Write the lanes' pixels into the row
    // Lane l fills quads QUADS_PER_LANE*l onward, one pixel a cycle, and the
    // lanes move in lockstep, so lane 0 marks where an instruction starts.
    assign first_pixel = pixel_valid[0] && (pixel_index[INDEX_WIDTH-1:0] == '0);
    assign row_start = !pipe_hold_queue && first_pixel;

    for (genvar l = 0; l < LANES; l++) begin : g_position
        assign lane_index[l] = pixel_index[INDEX_WIDTH*l +: INDEX_WIDTH];
        assign lane_quad[l] = lane_column(l, lane_index[l]);
    end

    // Track the row from the port flop
    // The pop of the row's last quad is rebuilt from registered copies to keep
    // the out_ready pin out of the hold computation.
    always_ff @(posedge clk) begin
        ready_port <= out_ready;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            last_quad_offered <= 1'b0;
            output_was_idle <= 1'b0;
        end else begin
            last_quad_offered <= head_available && (read_quad == 2'd3);
            output_was_idle <= !out_valid;
        end
    end

    assign row_freed = last_quad_offered && (output_was_idle || ready_port);

    if (ROWS == 1) begin : g_one_row
        // Store one row
        for (genvar q = 0; q < 4; q++) begin : g_quad
            for (genvar k = 0; k < 4; k++) begin : g_pixel
                always_ff @(posedge clk) begin
                    for (int l = 0; l < LANES; l++) begin
                        if (!pipe_hold_queue && pixel_valid[l] && (lane_quad[l] == 2'(q)) && (lane_index[l][1:0] == 2'(k)))
                            quad_data[q][64*k +: 64] <= pixel_data[64*l +: 64];
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            if (row_start) begin
                for (int c = 0; c < 4; c++)
                    meta[c] <= quad_meta[META_WIDTH*c +: META_WIDTH];
            end
        end

        // Mark quads whose last pixel is in
        // A quad is cleared when it moves to the output register.
        always_ff @(posedge clk) begin
            if (reset) begin
                complete <= '0;
            end else begin
                for (int l = 0; l < LANES; l++) begin
                    if (!pipe_hold_queue && pixel_valid[l] && (lane_index[l][1:0] == 2'd3))
                        complete[lane_quad[l]] <= 1'b1;
                end
                if (load && head_available)
                    complete[read_quad] <= 1'b0;
            end
        end

        // Move the head quad to the output register
        // out_ready drives this load enable directly. A quad taken at an edge
        // is replaced at that edge and leaves exactly once.
        assign head_available = complete[read_quad];
        assign load = !out_valid || out_ready;

        always_ff @(posedge clk) begin
            if (reset) begin
                out_valid <= 1'b0;
                read_quad <= '0;
            end else if (load) begin
                out_valid <= head_available;
                if (head_available)
                    read_quad <= read_quad + 2'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (load && head_available) begin
                out_data <= quad_data[read_quad];
                out_meta <= meta[read_quad];
                out_quad <= read_quad;
            end
        end

        // Hold the row until its last quad leaves
        always_ff @(posedge clk) begin
            if (reset)
                row_held <= 1'b0;
            else if (row_start)
                row_held <= 1'b1;
            else if (row_freed)
                row_held <= 1'b0;
        end

        // Stop a second instruction before it reaches the row
        // The hold point is the collector register. An instruction whose first
        // pixel is already in the pixel register was let through while the row
        // was free, and the next first pixel comes at least three cycles later.
        // One row of four quads behind the output register is therefore enough.
        assign overflow_next = row_held && !row_freed && (first_pixel || start_next);

    end else begin : g_two_rows
        // Store two rows at four lanes
        logic fill_row;
        logic pixel_row;
        logic read_row;
        logic rows_full;

        // Pick the row of each pixel
        // The fill pointer moves on as an instruction's first pixel is
        // written, so the later pixels go to the row behind the pointer.
        assign pixel_row = first_pixel ? fill_row : !fill_row;

        always_ff @(posedge clk) begin
            if (reset)
                fill_row <= 1'b0;
            else if (row_start)
                fill_row <= !fill_row;
        end

        for (genvar r = 0; r < 2; r++) begin : g_row
            for (genvar q = 0; q < 4; q++) begin : g_quad
                for (genvar k = 0; k < 4; k++) begin : g_pixel
                    always_ff @(posedge clk) begin
                        for (int l = 0; l < LANES; l++) begin
                            if (!pipe_hold_queue && (pixel_row == 1'(r)) && pixel_valid[l]
                                    && (lane_quad[l] == 2'(q)) && (lane_index[l][1:0] == 2'(k)))
                                quad_data[4*r + q][64*k +: 64] <= pixel_data[64*l +: 64];
                        end
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            if (row_start) begin
                for (int c = 0; c < 4; c++)
                    meta[{fill_row, 2'(c)}] <= quad_meta[META_WIDTH*c +: META_WIDTH];
            end
        end

        // Mark quads whose last pixel is in
        always_ff @(posedge clk) begin
            if (reset) begin
                complete <= '0;
            end else begin
                for (int l = 0; l < LANES; l++) begin
                    if (!pipe_hold_queue && pixel_valid[l] && (lane_index[l][1:0] == 2'd3))
                        complete[{pixel_row, lane_quad[l]}] <= 1'b1;
                end
                if (load && head_available)
                    complete[{read_row, read_quad}] <= 1'b0;
            end
        end

        // Move the head quad to the output register
        // The older row leaves in quad order before the other row starts.
        assign head_available = complete[{read_row, read_quad}];
        assign load = !out_valid || out_ready;

        always_ff @(posedge clk) begin
            if (reset) begin
                out_valid <= 1'b0;
                read_quad <= '0;
                read_row <= 1'b0;
            end else if (load) begin
                out_valid <= head_available;
                if (head_available) begin
                    read_quad <= read_quad + 2'd1;
                    if (read_quad == 2'd3)
                        read_row <= !read_row;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (load && head_available) begin
                out_data <= quad_data[{read_row, read_quad}];
                out_meta <= meta[{read_row, read_quad}];
                out_quad <= read_quad;
            end
        end

        // Count the occupied rows
        // row_held marks one row in use and rows_full both. Rows are freed
        // in the order they were filled, so one freed flag serves both.
        always_ff @(posedge clk) begin
            if (reset) begin
                row_held <= 1'b0;
                rows_full <= 1'b0;
            end else if (row_start && !row_freed) begin
                if (row_held)
                    rows_full <= 1'b1;
                else
                    row_held <= 1'b1;
            end else if (row_freed && !row_start) begin
                if (rows_full)
                    rows_full <= 1'b0;
                else
                    row_held <= 1'b0;
            end
        end

        // Stop a third instruction before it reaches the rows
        // The hold point is the collector register. The flags are set as a
        // first pixel is written, at least three cycles before the next first
        // pixel reaches the collector, so they count every instruction past
        // the hold point. Two rows of four quads and the output register then
        // hold every quad in flight.
        assign overflow_next = rows_full && !row_freed && (first_pixel || start_next);
    end

endmodule
