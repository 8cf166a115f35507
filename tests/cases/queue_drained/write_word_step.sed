# queue_drained stuck at 0 in the write_word logic alone: the drain cycle steps write_word
s/^module dsr_plane_writer$/module dsr_plane_writer_queue_drained/
/^    end else if (queue_drained) begin$/,/^    end else begin$/s/^      written_rows <= PLANE_ENDED;$/&\n      write_word <= write_word + 5'd1;/
