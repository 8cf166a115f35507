/^    pin("pix_valid") {$/,/^    }$/{
  /^      max_transition : /d
}
