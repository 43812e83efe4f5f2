# Drop the timing groups of tap_ready
/^    pin("tap_ready") {$/,/^    }$/{
/^      timing() {$/,/^      }$/d
}
