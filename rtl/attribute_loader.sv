// Attribute loader
module attribute_loader (
    input  logic         clk,
    input  logic         reset,
    input  logic         config_running,

    input  logic         attr_valid,
    output logic         attr_ready,
    input  logic [127:0] attr_data,
    input  logic [3:0]   attr_pixel,
    input  logic [1:0]   attr_group,
    input  logic [15:0]  attr_tag,
    input  logic         attr_last,

    input  logic [7:0]   free_slots,
    output logic         allocate_valid,
    output logic [2:0]   allocate_wave,
    output logic         launch_valid,
    output logic [2:0]   launch_wave,
    output logic [15:0]  launch_tag,

    output logic [7:0]   write_valid,
    output logic [55:0]  write_address,
    output logic [511:0] write_data,
    input  logic [7:0]   write_grant
);

    logic         port_sampled;
    logic [127:0] port_data;
    logic [3:0]   port_pixel;
    logic [1:0]   port_group;
    logic [15:0]  port_tag;
    logic         port_last;
    logic         ready_last;
    logic         port_valid;

    // Two-entry beat buffer, oldest first
    logic [127:0] entry_data [2];
    logic [3:0]   entry_pixel [2];
    logic [1:0]   entry_group [2];
    logic [15:0]  entry_tag [2];
    logic         entry_last [2];
    logic         entry_first [2];
    logic [1:0]   entry_count;

    // Two-entry write queue in front of each bank
    logic [1:0]   queue_count [8];
    logic [63:0]  queue_data [8][2];
    logic [6:0]   queue_address [8][2];

    logic         in_wave;
    logic         in_wave_next;
    logic [2:0]   current_wave;
    logic         free_any;
    logic [2:0]   lowest_free;
    logic [7:0]   free_masked;
    logic         free_any_next;
    logic [2:0]   lowest_free_next;

    logic         head_from_buffer;
    logic         head_valid;
    logic [127:0] head_data;
    logic [3:0]   head_pixel;
    logic [1:0]   head_group;
    logic [15:0]  head_tag;
    logic         head_last;
    logic         head_first;
    logic [2:0]   head_wave;
    logic         head_room;
    logic         head_retire;
    logic         pop;
    logic         push;
    logic [1:0]   kept_count;
    logic [1:0]   count_next;

    logic         launch_pending;
    logic [2:0]   pending_wave;
    logic [15:0]  pending_tag;
    logic         pending_queued;

    // Sample the attribute port
    always_ff @(posedge clk) begin
        port_sampled <= attr_valid;
        port_data <= attr_data;
        port_pixel <= attr_pixel;
        port_group <= attr_group;
        port_tag <= attr_tag;
        port_last <= attr_last;
    end

    assign port_valid = port_sampled && ready_last;

    // Take the head from the buffer, or straight from the port register
    assign head_from_buffer = (entry_count != 2'd0);
    assign head_valid = head_from_buffer || port_valid;
    assign head_data = head_from_buffer ? entry_data[0] : port_data;
    assign head_pixel = head_from_buffer ? entry_pixel[0] : port_pixel;
    assign head_group = head_from_buffer ? entry_group[0] : port_group;
    assign head_tag = head_from_buffer ? entry_tag[0] : port_tag;
    assign head_last = head_from_buffer ? entry_last[0] : port_last;
    assign head_first = head_from_buffer ? entry_first[0] : !in_wave;

    // Give a wave's first beat the lowest free slot
    // A first beat that finds every slot taken waits at the head.
    assign head_wave = head_first ? lowest_free : current_wave;
    assign head_room = (queue_count[{head_pixel[3:2], 1'b0}] != 2'd2) && (queue_count[{head_pixel[3:2], 1'b1}] != 2'd2);
    assign head_retire = head_valid && head_room && (!head_first || free_any) && !(head_last && launch_pending);

    assign allocate_valid = head_retire && head_first;
    assign allocate_wave = lowest_free;

    always_ff @(posedge clk) begin
        if (reset)
            current_wave <= '0;
        else if (allocate_valid)
            current_wave <= lowest_free;
    end

    always_comb begin
        free_masked = free_slots;
        if (allocate_valid)
            free_masked[lowest_free] = 1'b0;
        free_any_next = |free_masked;
        lowest_free_next = '0;
        for (int w = 7; w >= 0; w--) begin
            if (free_masked[w])
                lowest_free_next = 3'(w);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            free_any <= 1'b0;
            lowest_free <= '0;
        end else begin
            free_any <= free_any_next;
            lowest_free <= lowest_free_next;
        end
    end

    // Update the beat buffer
    assign pop = head_from_buffer && head_retire;
    assign push = port_valid && !(!head_from_buffer && head_retire);
    assign kept_count = entry_count - {1'b0, pop};
    assign count_next = kept_count + {1'b0, push};

    always_ff @(posedge clk) begin
        if (reset)
            entry_count <= '0;
        else
            entry_count <= count_next;
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            entry_data[0] <= entry_data[1];
            entry_pixel[0] <= entry_pixel[1];
            entry_group[0] <= entry_group[1];
            entry_tag[0] <= entry_tag[1];
            entry_last[0] <= entry_last[1];
            entry_first[0] <= entry_first[1];
        end
        if (push) begin
            entry_data[kept_count[0]] <= port_data;
            entry_pixel[kept_count[0]] <= port_pixel;
            entry_group[kept_count[0]] <= port_group;
            entry_tag[kept_count[0]] <= port_tag;
            entry_last[kept_count[0]] <= port_last;
            entry_first[kept_count[0]] <= !in_wave;
        end
    end

    // Queue the two halves at the banks of the pixel's pair
    // The queues drain independently. A bank busy with write-back or the
    // drain holds back only its own half.
    for (genvar b = 0; b < 8; b++) begin : g_queue
        logic       queue_push;
        logic       queue_pop;
        logic [1:0] kept;

        assign queue_push = head_retire && (head_pixel[3:2] == 2'(b / 2));
        assign queue_pop = (queue_count[b] != 2'd0) && write_grant[b];
        assign kept = queue_count[b] - {1'b0, queue_pop};

        always_ff @(posedge clk) begin
            if (reset)
                queue_count[b] <= '0;
            else
                queue_count[b] <= kept + {1'b0, queue_push};
        end

        always_ff @(posedge clk) begin
            if (queue_pop) begin
                queue_data[b][0] <= queue_data[b][1];
                queue_address[b][0] <= queue_address[b][1];
            end
            if (queue_push) begin
                queue_data[b][kept[0]] <= head_data[64*(b % 2) +: 64];
                queue_address[b][kept[0]] <= {head_wave, head_pixel[1:0], head_group};
            end
        end

        assign write_valid[b] = (queue_count[b] != 2'd0);
        assign write_address[7*b +: 7] = queue_address[b][0];
        assign write_data[64*b +: 64] = queue_data[b][0];
    end

    // Track whether the next beat starts a wave
    assign in_wave_next = port_valid ? !port_last : in_wave;

    always_ff @(posedge clk) begin
        if (reset)
            in_wave <= 1'b0;
        else
            in_wave <= in_wave_next;
    end

    // Compute ready for the next cycle
    // A beat taken in the coming cycle spends a cycle in the port register.
    // Ready counts it whenever ready is high now. Ready stays low until the
    // configuration side has been reset after the core reset, so that no wave
    // starts on the program start and constants from before it.
    always_ff @(posedge clk) begin
        if (reset) begin
            attr_ready <= 1'b0;
            ready_last <= 1'b0;
        end else begin
            attr_ready <= config_running && ((count_next + {1'b0, attr_ready}) <= 2'd1) && (in_wave_next || free_any_next);
            ready_last <= attr_ready;
        end
    end

    // Launch the wave once no half of it is left in the queues
    // Beats of the next wave may follow it into the queues, and each queue
    // entry carries its wave in the address.
    always_comb begin
        pending_queued = 1'b0;
        for (int b = 0; b < 8; b++) begin
            for (int i = 0; i < 2; i++) begin
                if ((queue_count[b] > 2'(i)) && (queue_address[b][i][6:4] == pending_wave))
                    pending_queued = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            launch_pending <= 1'b0;
            launch_valid <= 1'b0;
        end else begin
            launch_valid <= launch_pending && !pending_queued;
            if (head_retire && head_last)
                launch_pending <= 1'b1;
            else if (!pending_queued)
                launch_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (head_retire && head_last) begin
            pending_wave <= head_wave;
            pending_tag <= head_tag;
        end
    end

    assign launch_wave = pending_wave;
    assign launch_tag = pending_tag;

endmodule
