// Bank configuration

// Median window in frames: 8, 16, 24 or 32
`define FDE_WINDOW 32
