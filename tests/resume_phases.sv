  // Groups at the end of an arming drain, built into a copy of the bench by make bench-resume.

  // Two groups on two lines of one free set, taken at the first edge at which the ports accept again after
  // an arming drain. Their members alternate in port order, so the bank's round-robin arbiter would
  // interleave them if they were not granted as groups, and each line would then evict the other.
  task automatic resume_pair(int bank, int set, int first [$], int second [$]);
    bit [45:0] first_line;
    bit [45:0] second_line;
    int ports [$];
    bit [45:0] addresses [$];
    int first_newly;
    int second_newly;
    write_register(REG_CTRL, 0);
    model.make_free(bank, set);
    first_line = line_at(bank, set, 0, random_below(64), 0);
    second_line = line_at(bank, set, 1, random_below(64), 0);
    for (int port = 0; port < PORTS; port++) begin
      if (port inside {first}) begin
        ports.push_back(port);
        addresses.push_back(first_line);
      end
      if (port inside {second}) begin
        ports.push_back(port);
        addresses.push_back(second_line);
      end
    end
    group_at_resume(config_desc(MESH0, DESC_CFG_WRITE, REG_CTRL, 1), ports, addresses);

    first_newly = model.newly_count(first_line);
    second_newly = model.newly_count(second_line);
    $display("resume pair bank %0d set %0d: %0d and %0d writes, %0d and %0d newly-dirty results", bank, set,
             first.size(), second.size(), first_newly, second_newly);
    if (first_newly != 1 || second_newly != 1)
      fail($sformatf("resume pair bank %0d set %0d: %0d and %0d newly-dirty results for two groups", bank, set,
                     first_newly, second_newly));
  endtask

  task automatic run_resume();
    start();
    write_register(REG_CTRL, 1);
    resume_pair(0, 230, {0, 2, 5, 7}, {1, 3, 6});
    resume_pair(BANKS - 1, 231, {1, 3, 6}, {0, 2, 5, 7});
    resume_pair(5, 232, {0, 3}, {2, 7});
    resume_pair(10, 233, {1, 5}, {3, 6});
    wrap_up();
  endtask

