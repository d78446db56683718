set ::so::volts "1.2"
