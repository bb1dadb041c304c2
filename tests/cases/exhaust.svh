// ----------------------------------------------------------------------------
// exhaust.svh : compositions that run a level out early
// ----------------------------------------------------------------------------

// Subcarrier sc uses EXHAUST_COUNTS[sc] at k = kmax, except subcarrier
// EXHAUST_OVERSIZE, which runs (127,1,0,0) at k = 245 to show that the bank
// keeps step with the input stream when frames cannot be dematched.
localparam int EXHAUST_COUNTS [8][4] = '{
  '{50, 30, 20, 28},
  '{1, 1, 63, 63},
  '{127, 1, 0, 0},
  '{64, 64, 0, 0},
  '{0, 0, 64, 64},
  '{0, 64, 0, 64},
  '{1, 0, 0, 127},
  '{100, 0, 27, 1}
};
localparam int EXHAUST_OVERSIZE = 2;
localparam int EXHAUST_GAIN [8] = '{8, 8, 11, 8, 5, 8, 14, 8};

localparam int EXHAUST_SCHEDULE_LENGTH = 16;
localparam int EXHAUST_SCHEDULE [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 2, 6, 4, 0, 7, 1, 5, 3};
localparam int EXHAUST_FRAMES = 192;

// The same compositions, all at k = 245 and then all at k = 0, in a schedule
// of odd length
localparam int OVERSIZE_SCHEDULE_LENGTH = 15;
localparam int OVERSIZE_SCHEDULE [15] = '{0, 1, 2, 3, 4, 5, 6, 7, 2, 6, 1, 7, 4, 5, 3};
localparam int OVERSIZE_WARMUP  = 24;
localparam int OVERSIZE_WINDOW  = 64;
localparam int OVERSIZE_FRAMES  = 144;
localparam int OVERSIZE_PAUSES  = 4;

// (1,0,0,127) and (127,1,0,0) alone at k = 245, in a schedule of three so
// that every engine runs both. Every frame of (1,0,0,127) starts its payload
// with seven zeros and every frame of (127,1,0,0) with seven ones. In both
// revisions this puts the code point in the rare level's sub-interval, the
// bottom or the top 8 of the 1024 points, so the frame takes its rare
// amplitude at the first step and the other one at the 127 others.
localparam int TAIL_SCHEDULE_LENGTH  = 3;
localparam int TAIL_SCHEDULE [3]     = '{6, 2, 6};
localparam int TAIL_WINDOW           = 128;
localparam int TAIL_ZEROS_SUBCARRIER = 6;
localparam int TAIL_ONES_SUBCARRIER  = 2;
localparam int TAIL_LEAD_BITS        = 7;
