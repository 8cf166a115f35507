# vox_last loses its reset value
/if (!rst_n) begin/,/end else begin/{
  /vox_last <= 1'b0;/d
}
