# queue_drained stuck at 0 in the written_rows logic: a closed plane never counts as ended
s/^module dsr_plane_writer$/module dsr_plane_writer_queue_drained/
/^    end else if (queue_drained) begin$/,/^    end else begin$/{/^      written_rows <= PLANE_ENDED;$/d}
