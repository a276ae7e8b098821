# The slow timing view loses the register port's acknowledge.
/^    pin("csr_ack") {$/,/^    }$/d
