/pin("eg_credit\[0\]")/,/^    }$/d
