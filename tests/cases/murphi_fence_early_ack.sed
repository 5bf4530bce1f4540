# model: messages
# expect: no message for a fenced PE after the acknowledge
# fence acknowledged without waiting for the link
/^rule "fence acknowledge"/{n;n;s/.*/  true/}
