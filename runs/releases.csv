tag,commit,message
rev-a,b39baeaa91e3b9f9ba787da2349ae7f5c74f9231,Revision A signed off (SIGNOFF PASS upmixer-a from a clean clone)
rev-b,4858c958d030b762be7802804512962dd17db433,Revision B signed off in revision A's outline (SIGNOFF PASS upmixer-b)
1.0,45a0c68816f2afdc1a99fe3de3ab928ebb29e6af,Release 1.0: both revisions SIGNOFF PASS and every own check passed from one make signoff on a clean clone
1.1,6c898c8698c155634bb7be790ed6c58f98fecbf0,"Release 1.1: new base layers for integration (drop budget at the top's feed, spare cells, abstract open on M9), both revisions SIGNOFF PASS with lock judged and every own check passed from one make signoff on a clean clone"
1.2,7ac71f1a993db501f1c27be8f093d3d6fe9fe3e7,"Release 1.2: metal-only fix of the completion stamp's range on release 1.1's base layers (revisions A1 and B1), all four revisions SIGNOFF PASS with lock judged and every own check passed from one make signoff on a clean clone"
1.3,6d77bb11a34964691b5da0b08072114aec9db965,"Release 1.3: the trial top's mends (timing views on sign-off's extraction, A1's and B1's RTL checks after reset), all four revisions SIGNOFF PASS with lock judged and every own check passed, both trial tops SIGNOFF OPEN only on the tool: row of the top's drop, from one make signoff and one make trial-top on a clean clone"
1.4,8ee64f3034cdcc9f29561881ea23872b0fa52d98,"Release 1.4: revision B's surround floor mended (a flagged bin takes the smaller of cs[coh] and the floor); B laid out again in A's outline and pins and B1 made on it by the metal fix, both SIGNOFF PASS with lock judged, their views rebuilt and B1's trial top SIGNOFF OPEN only on the tool: row; A and A1 unchanged from release 1.3"
