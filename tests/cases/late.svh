// ----------------------------------------------------------------------------
// late.svh : frames held in their payload or signs
// ----------------------------------------------------------------------------

// Payload holds. Every frame takes exactly two beats.
localparam int LATE_COUNTS [4] = '{32, 32, 32, 32};
localparam int LATE_K          = 128;
localparam int LATE_SUBCARRIER = 3;
localparam int LATE_GAIN       = 13;
localparam int LATE_FRAMES     = 64;
localparam int LATE_HOLD       = 24;

// Sign holds. The frame at k = 64 moves the stream half a beat. Frames 0 to
// 2 of every other group of three are held, counted from the first frame
// of the schedule.
localparam int SPLIT_COUNTS [4]        = '{40, 40, 24, 24};
localparam int SPLIT_K                 = 64;
localparam int SPLIT_SUBCARRIER        = 4;
localparam int SPLIT_SCHEDULE_LENGTH   = 3;
localparam int SPLIT_SCHEDULE [3]      = '{4, 3, 3};
localparam int SPLIT_FRAMES [6]        = '{6, 7, 8, 12, 13, 14};
localparam int SPLIT_HOLD              = 200;
