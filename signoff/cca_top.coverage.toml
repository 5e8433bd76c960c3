# Coverage exclusions of cca_top: engine branches that no input at the top reaches

[[coverage.exclude]]
module = "cca_engine"
text = ["first_offset >= 5'd24"]
reason = "The allocator holds GROUP_WINDOW to 16 ticks and hands a job over within a few cycles of the window's end, and a subchannel writes one history word per 0.1 us, so the first write an engine sees lies 0 to 17 words after the detection word and never 24 or more."

[[coverage.exclude]]
module = "cca_engine"
text = ["if (fail) begin"]
reason = "A job fails in RUN only on a late hand-over (excluded above) or when 28 newer words are written before the engine reads one. At the top the history serves an engine read within 64 core cycles and a subchannel writes a word every 112 core cycles in F and 56 in E, so the engine never falls that far behind."

[[coverage.exclude]]
module = "cca_engine"
text = ["res_decode_cycles <= counting ? decode_count + 16'd2 : 16'd0;"]
reason = "The count starts at the write of the last L-SIG word, which comes long after the timing is decided. CHECK follows the read of that word, so the count always runs there, and the only end after the count has started is a failed job, which the top cannot make (above)."
