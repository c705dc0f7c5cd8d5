# Path with the least slack in an OpenSTA report_checks file
/^Startpoint:/ { buf = ""; inpath = 1 }
inpath { buf = buf $0 "\n" }
/slack \(/ && inpath { s = $1 + 0; if (best == "" || s < bests) { best = buf; bests = s }; inpath = 0 }
END { printf "%s", best }
