# voxel valid and last reach the port three cycles late
s/^  logic vox_clk;$/&\n  logic [2:0] late_valid = '0;\n  logic [2:0] late_last = '0;/
s/^\( *\)vox_valid <= voxel_valid;$/\1vox_valid <= late_valid[2];\n\1late_valid <= {late_valid[1:0], voxel_valid};/
s/^\( *\)vox_last <= voxel_valid \&\& voxel_last;$/\1vox_last <= late_last[2];\n\1late_last <= {late_last[1:0], voxel_valid \&\& voxel_last};/
