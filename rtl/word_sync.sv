// Ring to core word transfer
module word_sync (
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        ring_write_valid,
    input  logic [8:0]  ring_write_address,
    input  logic [31:0] ring_write_data,
    output logic        accept_allowed,

    input  logic        clk,
    input  logic        core_reset,
    output logic        config_reset,
    output logic        config_running,
    output logic        config_write_valid,
    output logic [8:0]  config_write_address,
    output logic [31:0] config_write_data,
    output logic        ring_reset_seen
);

    typedef enum logic [1:0] {
        RUN,
        DRAIN,
        RESET,
        RELEASE
    } quiesce_state_t;

    logic           request;
    logic [8:0]     hold_address;
    logic [31:0]    hold_data;
    logic           acknowledge_synced;
    logic           transfer_idle;
    logic           quiesce_synced;
    logic           quiet_allowed;
    logic           quiet_acknowledge;

    logic           acknowledge;
    logic           request_synced;
    logic           take_word;
    logic           quiet_synced;
    logic           quiesce_request;
    logic           reset_pending;
    quiesce_state_t state;
    quiesce_state_t next_state;

    // Ring side

    // Hold the accepted word
    // These registers have no reset, so a ring reset in mid-transfer cannot
    // change the word that the core is about to sample.
    always_ff @(posedge ring_clk) begin
        if (ring_write_valid && accept_allowed) begin
            hold_address <= ring_write_address;
            hold_data <= ring_write_data;
        end
    end

    // Raise request, drop on acknowledge
    always_ff @(posedge ring_clk) begin
        if (ring_reset)
            request <= 1'b0;
        else if (ring_write_valid && accept_allowed)
            request <= 1'b1;
        else if (acknowledge_synced)
            request <= 1'b0;
    end

    // Synchronize acknowledge
    // It resets high, so after a ring reset the ring side waits until it has
    // seen the core's acknowledge low.
    bit_sync #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (ring_clk),
        .reset (ring_reset),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

    assign transfer_idle = !request && !acknowledge_synced;

    // Synchronize quiesce request
    // The quiesce path takes no ring reset, because a core reset must be able
    // to finish while the ring is held in reset.
    bit_sync #(
        .RESET_VALUE (1'b0)
    ) u_quiesce_sync (
        .clk   (ring_clk),
        .reset (1'b0),
        .d     (quiesce_request),
        .q     (quiesce_synced)
    );

    // Answer quiesce once idle
    // In ring reset the acknowledge synchronizer is forced high, so there the
    // answer waits only for the request to fall. A request lasts at least one
    // ring cycle, which the faster core clock always samples.
    assign quiet_allowed = !request && (ring_reset || !acknowledge_synced);

    always_ff @(posedge ring_clk) begin
        quiet_acknowledge <= quiesce_synced && (quiet_acknowledge || quiet_allowed);
    end

    // Gate new writes
    assign accept_allowed = transfer_idle && !quiesce_synced && !ring_reset;

    // Core side

    // Synchronize request
    bit_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .reset (config_reset),
        .d     (request),
        .q     (request_synced)
    );

    // Take each request once
    // acknowledge leaves reset high ("already taken"), so a request that is
    // still high after a reset is never written again. It must be seen low first.
    assign take_word = request_synced && !acknowledge;

    always_ff @(posedge clk) begin
        if (config_reset) begin
            acknowledge <= 1'b1;
            config_write_valid <= 1'b0;
            config_write_address <= '0;
            config_write_data <= '0;
        end else begin
            acknowledge <= request_synced;
            config_write_valid <= take_word;
            if (take_word) begin
                config_write_address <= hold_address;
                config_write_data <= hold_data;
            end
        end
    end

    // Synchronize quiet acknowledge
    bit_sync #(
        .RESET_VALUE (1'b0)
    ) u_quiet_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (quiet_acknowledge),
        .q     (quiet_synced)
    );

    // Sequence the configuration reset
    //   RUN      running, quiesce_request low
    //   DRAIN    quiesce_request high, running until the ring side is quiet
    //   RESET    config_reset high, held while core_reset is high
    //   RELEASE  running, quiesce_request low, waiting for quiet to fall
    // An unknown state goes to DRAIN, and a core reset that arrives in RELEASE
    // is kept until RELEASE has finished.
    always_comb begin
        next_state = state;
        case (state)
            RUN: begin
                if (core_reset)
                    next_state = DRAIN;
            end
            DRAIN: begin
                if (quiet_synced)
                    next_state = RESET;
            end
            RESET: begin
                if (!core_reset)
                    next_state = RELEASE;
            end
            RELEASE: begin
                if (!quiet_synced && (core_reset || reset_pending))
                    next_state = DRAIN;
                else if (!quiet_synced)
                    next_state = RUN;
            end
            default: begin
                next_state = DRAIN;
            end
        endcase
    end

    // Enter RESET directly while both resets are asserted
    // The ring side then accepts nothing and has no transfer, so no handshake
    // is needed, and this gives the machine a known state at power-up.
    always_ff @(posedge clk) begin
        if (core_reset && ring_reset_seen) begin
            state <= RESET;
            reset_pending <= 1'b0;
            quiesce_request <= 1'b1;
            config_reset <= 1'b1;
        end else begin
            state <= next_state;
            reset_pending <= (state == RELEASE) && (reset_pending || core_reset);
            quiesce_request <= (next_state == DRAIN) || (next_state == RESET);
            config_reset <= (next_state == RESET);
        end
    end

    // Let the core run on the configuration
    // After each core reset the machine reaches RUN only through RESET, so
    // nothing that reads the configuration runs before it has been cleared.
    // At power-up that waits for ring_clk, unless both resets were seen
    // together.
    assign config_running = (state == RUN);

    // Carry the ring reset into clk
    // A ring reset must drop the held even half, which lives in the core.
    bit_sync #(
        .RESET_VALUE (1'b0)
    ) u_ring_reset_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (ring_reset),
        .q     (ring_reset_seen)
    );

endmodule
