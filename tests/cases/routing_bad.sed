# Bad layout: cfg_rst_n left without wires, cfg_clk cut off its first buffer by the loss of its pin vias
/^ *- cfg_rst_n ( PIN /,/;$/ {
    /^ *- /! {
        /;$/!d
        s/.*/      ;/
    }
}
/^ *- cfg_clk ( PIN /,/;$/ {
    / VIA12/ {
        /;$/!d
        s/.*/      ;/
    }
}
